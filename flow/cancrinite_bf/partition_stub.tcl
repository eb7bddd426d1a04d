yosys -import
source flow/common/kit.tcl

# The top is synthesized with the partition as a black box. Its declaration is elaborated from the partition's RTL so
# that the ports always match, and everything inside is dropped.
foreach file [kit_liberty ss] {
    read_liberty -lib $file
}
read_slang -D SYNTHESIS --top bank_partition --ignore-assertions {*}$::env(PARTITION_RTL)
blackbox bank_partition
setattr -mod -unset top =bank_partition
setattr -mod -unset src =bank_partition
delete =*_ASAP7_75t_* =fake*
write_verilog -blackboxes $::env(STUB).tmp
