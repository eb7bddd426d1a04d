BLOCKS += cancrinite_bf

# The partition's views. Another set can be named for a trial, and one with a LEF alone places the top with the
# partitions untimed.
PARTITION_VIEWS ?= $(BUILD)/bank_partition/views
export PARTITION_VIEWS

cancrinite_bf_DIR := $(BUILD)/cancrinite_bf
cancrinite_bf_STUB := $(cancrinite_bf_DIR)/bank_partition_stub.v
cancrinite_bf_LEF := $(PARTITION_VIEWS)/bank_partition.lef
cancrinite_bf_LIBERTY := $(PARTITION_VIEWS)/bank_partition_ss.lib $(PARTITION_VIEWS)/bank_partition_ff.lib
cancrinite_bf_INSERTION := $(PARTITION_VIEWS)/bank_partition_ss.insertion $(PARTITION_VIEWS)/bank_partition_ff.insertion

cancrinite_bf_RTL ?= rtl/cancrinite_pkg.sv $(cancrinite_bf_STUB) \
                     $(addprefix rtl/,clock_gate.sv reset_synchronizer.sv bit_synchronizer.sv sram_128x64.sv \
                     inflight_store.sv fp_ingress.sv bank_crossbar.sv collector.sv result_egress.sv \
                     event_counters.sv clear_control.sv apb_registers.sv cancrinite_bf.sv)
cancrinite_bf_FILES := $(wildcard flow/cancrinite_bf/*.tcl flow/cancrinite_bf/*.sdc)
cancrinite_bf_PLACED := $(filter-out flow/cancrinite_bf/clock.tcl flow/cancrinite_bf/clock_balance.tcl flow/cancrinite_bf/run_late.tcl \
                        flow/cancrinite_bf/eco.tcl,\
                        $(cancrinite_bf_FILES))
cancrinite_bf_SETTINGS := VT_FLAVOURS=$(VT_FLAVOURS)

# PARTITION BLACK BOX
# Declared from the partition's own RTL, so that the ports always match and the top never synthesizes its contents.
# The file is replaced only when its text changes.
$(cancrinite_bf_DIR)/stub.key: $(KIT_DIR)/lib.done FORCE
	$(call update_key,$(bank_partition_RTL) flow/cancrinite_bf/partition_stub.tcl flow/common/kit.tcl)

$(cancrinite_bf_STUB): $(cancrinite_bf_DIR)/stub.key
	@PARTITION_RTL="$(bank_partition_RTL)" STUB=$@ $(YOSYS) -q -l $(@D)/stub.log \
	    -c flow/cancrinite_bf/partition_stub.tcl > /dev/null || { tail -n 20 $(@D)/stub.log; exit 1; }
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(cancrinite_bf_DIR)/synth.key: $(cancrinite_bf_STUB)

# PARTITION VIEWS
# The floorplan takes the partitions' outline and pins from the LEF, and placement times them by their Liberty.
# Both are part of the stage keys, so a new view reruns the stages that read it.
ifeq ($(PARTITION_VIEWS),$(BUILD)/bank_partition/views)
cancrinite_bf_TIMING := $(cancrinite_bf_LIBERTY)
cancrinite_bf_LATENCY := $(cancrinite_bf_INSERTION)
$(cancrinite_bf_LEF) $(cancrinite_bf_LIBERTY) $(cancrinite_bf_INSERTION): $(BUILD)/bank_partition/views.done ;
else ifeq ($(PARTITION_VIEWS),$(BUILD)/bank_partition/early_views)
cancrinite_bf_TIMING := $(cancrinite_bf_LIBERTY)
cancrinite_bf_LATENCY := $(cancrinite_bf_INSERTION)
$(cancrinite_bf_LEF) $(cancrinite_bf_LIBERTY) $(cancrinite_bf_INSERTION): $(BUILD)/bank_partition/early_views.done ;
else
cancrinite_bf_TIMING := $(wildcard $(cancrinite_bf_LIBERTY))
cancrinite_bf_LATENCY := $(wildcard $(cancrinite_bf_INSERTION))
endif

# STAGES
# The top runs its own stage scripts. They follow the common ones, read the partitions' views and keep the reset
# synchronizers out of the scan swap.
$(cancrinite_bf_DIR)/2_floorplan.key: $(cancrinite_bf_DIR)/synth.v $(cancrinite_bf_LEF) FORCE
	$(call update_key,$< $(cancrinite_bf_LEF) $(SESSION) $(cancrinite_bf_PLACED),$(cancrinite_bf_SETTINGS))

$(cancrinite_bf_DIR)/2_floorplan.odb: $(cancrinite_bf_DIR)/2_floorplan.key
	@echo "floorplan cancrinite_bf"
	@$(call run_openroad,cancrinite_bf,flow/cancrinite_bf/run_floorplan.tcl,2_floorplan)
	@cat $(@D)/2_floorplan.summary

$(cancrinite_bf_DIR)/3_global_place.key: $(cancrinite_bf_DIR)/2_floorplan.odb $(cancrinite_bf_TIMING) FORCE
	$(call update_key,$< $(cancrinite_bf_TIMING) $(SESSION) $(CONSTRAINTS) flow/common/stitch.tcl $(cancrinite_bf_PLACED),$(cancrinite_bf_SETTINGS) \
	    NUM_THREADS=$(NUM_THREADS))

$(cancrinite_bf_DIR)/3_global_place.odb: $(cancrinite_bf_DIR)/3_global_place.key
	@echo "global placement cancrinite_bf"
	@$(call run_openroad,cancrinite_bf,flow/cancrinite_bf/run_global_place.tcl,3_global_place)
	@cat $(@D)/3_global_place.summary

$(cancrinite_bf_DIR)/4_placed.key: $(cancrinite_bf_DIR)/3_global_place.odb $(cancrinite_bf_TIMING) FORCE
	$(call update_key,$< $(cancrinite_bf_TIMING) $(SESSION) $(CONSTRAINTS) $(cancrinite_bf_PLACED),$(cancrinite_bf_SETTINGS) \
	    NUM_THREADS=$(NUM_THREADS))

$(cancrinite_bf_DIR)/4_placed.odb: $(cancrinite_bf_DIR)/4_placed.key
	@echo "repair and detailed placement cancrinite_bf"
	@$(call run_openroad,cancrinite_bf,flow/cancrinite_bf/run_place.tcl,4_placed)
	@cat $(@D)/4_placed.summary

.PRECIOUS: $(cancrinite_bf_DIR)/stub.key $(cancrinite_bf_STUB)

# TREE, ROUTING AND GDS
# The common stage scripts, run through the top's wrapper. The keys are the common ones. The ECO stage runs the top's
# own script, which opens the top as its stages do.
# The tree stage balances against the partitions' register latency, so its key holds that file too.
$(cancrinite_bf_DIR)/5_cts.key: $(cancrinite_bf_DIR)/4_placed.odb $(cancrinite_bf_LATENCY) FORCE
	$(call update_key,$< $(cancrinite_bf_LATENCY) $(SESSION) $(CONSTRAINTS) flow/common/modes.tcl \
	    flow/common/cts.tcl flow/common/leaf_tree.tcl $(filter-out flow/cancrinite_bf/eco.tcl,$(cancrinite_bf_FILES)),$(cancrinite_bf_SETTINGS) \
	    ROUTE_THREADS=$(ROUTE_THREADS))

define top_late_stage
$(cancrinite_bf_DIR)/$(1).odb: $(cancrinite_bf_DIR)/$(1).key
	@echo "$(3) cancrinite_bf"
	@STAGE_SCRIPT=flow/common/$(2).tcl $$(call run_late,cancrinite_bf,flow/cancrinite_bf/run_late.tcl,$(1))
	@cat $$(@D)/$(1).summary
endef
$(eval $(call top_late_stage,5_cts,cts,clock tree and repair))
$(eval $(call top_late_stage,6_routed,route,routing))
$(eval $(call top_late_stage,6_final,final,final database and GDS))

# ECO ROUNDS
# The top's ECO runs in rounds, each on the database of the round before, until a round's extraction reads no
# violation or ECO_ROUNDS have run (flow/common/eco_rounds.sh says why). The rounds are part of the key.
# T12's three rounds left one slew miss that its third round had made (runs T12), so a fourth may mend it; a round
# that settles ends the stage, so a settled run pays nothing for it.
ECO_ROUNDS ?= 4
# T16's first round needed more than four attempts: two stopped on DRT-1231 at one scan pin each, and two left 17
# and 5 violations beside held wires (runs T16). Attempts after the first resume from its repaired database.
ECO_ATTEMPTS ?= 8

# The rounds end with a repair of the paths through the partitions' pins on flat timing, which reads the partition's
# final netlist and extraction (flow/cancrinite_bf/flat_repair.tcl says why).
FLAT_INPUTS := flow/cancrinite_bf/flat_repair.sh flow/own/load.tcl $(BUILD)/bank_partition/6_final.v \
               $(BUILD)/bank_partition/6_final.spef

$(cancrinite_bf_DIR)/6_eco.key: $(cancrinite_bf_DIR)/6_routed.odb $(BUILD)/bank_partition/6_final.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/modes.tcl flow/common/eco.tcl $(HOLD) flow/common/eco_rounds.sh \
	    $(cancrinite_bf_FILES) $(FLAT_INPUTS),$(cancrinite_bf_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUNDS=$(ECO_ROUNDS) \
	    ECO_ATTEMPTS=$(ECO_ATTEMPTS))

$(cancrinite_bf_DIR)/6_eco.odb: $(cancrinite_bf_DIR)/6_eco.key
	@echo "ECO cancrinite_bf, at most $(ECO_ROUNDS) rounds"
	@OPENROAD=$(OPENROAD) flow/common/eco_rounds.sh cancrinite_bf $(@D) $(ECO_ROUNDS) $(ROUTE_THREADS) $(ECO_ATTEMPTS)
	@OPENROAD=$(OPENROAD) STA=$(STA) flow/cancrinite_bf/flat_repair.sh $(@D)
	@cat $(@D)/6_eco.summary

# CLOCK TREE PICTURE
$(cancrinite_bf_DIR)/clock_tree.png: $(cancrinite_bf_DIR)/6_final.odb flow/own/clock_picture.tcl
	@OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/own/clock_picture.tcl > $(@D)/clock_picture.log 2>&1 \
	    || { tail -n 20 $(@D)/clock_picture.log; exit 1; }

picture-clock-cancrinite_bf: $(cancrinite_bf_DIR)/clock_tree.png ;
