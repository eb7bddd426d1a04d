BLOCKS += bank_partition

bank_partition_RTL ?= $(addprefix rtl/,cancrinite_pkg.sv clock_gate.sv sram_256x128.sv bank_queue.sv \
                      bank_rmw.sv clear_sequencer.sv bank.sv bank_partition.sv)
bank_partition_FILES := $(wildcard flow/bank_partition/*.tcl flow/bank_partition/*.sdc)
bank_partition_SETTINGS := VT_FLAVOURS=$(VT_FLAVOURS)
