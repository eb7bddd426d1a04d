# HAND-OFF VIEWS
# Each level's views for chip integration, from its final database. A trial
# names another level's final folder in HANDOFF_FROM_<level>, which is then
# read as it is and never rebuilt.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := bank_partition cancrinite_bf
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_FROM_bank_partition ?= $(BUILD)/bank_partition
HANDOFF_FROM_cancrinite_bf ?= $(BUILD)/cancrinite_bf
HANDOFF_SCRIPTS := flow/handoff/sdc.tcl flow/handoff/pins.tcl flow/common/views.tcl
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/bank_partition,.lef _ss.lib _tt.lib _ff.lib)

handoff_final = $(if $(filter $(BUILD)/$(1),$(HANDOFF_FROM_$(1))),$(BUILD)/$(1)/6_final.odb)
handoff_views = $(if $(filter $(BUILD)/bank_partition/views,$(PARTITION_VIEWS)),$(BUILD)/bank_partition/views.done)

# The top's sessions open through its own stage wrapper, which reads the
# partitions' timing.
handoff_wrapper_cancrinite_bf := flow/cancrinite_bf/run_late.tcl
run_handoff = BLOCK=$(1) BLOCK_SETUP=flow/$(1)/setup.tcl OUT_DIR=$(HANDOFF)/work/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) \
	STAGE_SCRIPT=$(2) $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(or $(handoff_wrapper_$(1)),$(2)) \
	> $(HANDOFF)/work/$(1)/$(3).log 2>&1 || { tail -n 40 $(HANDOFF)/work/$(1)/$(3).log; exit 1; }

# The partition hands over the very views that the top was built with. The
# top's are written as the partition's are, one session for each corner.
define handoff_views_bank_partition
	cp $(PARTITION_VIEW_FILES) $(HANDOFF)/bank_partition/
endef
define handoff_views_cancrinite_bf
	for corner in $(HANDOFF_CORNERS); do \
	    VIEW_CORNER=$$corner $(call run_handoff,cancrinite_bf,flow/common/views.tcl,views_$$corner) || exit 1; \
	    cp $(HANDOFF)/work/cancrinite_bf/views/cancrinite_bf_$$corner.lib $(HANDOFF)/cancrinite_bf/; \
	done; \
	cp $(HANDOFF)/work/cancrinite_bf/views/cancrinite_bf.lef $(HANDOFF)/cancrinite_bf/
endef

define handoff_level
$(HANDOFF)/$(1).key: $(call handoff_final,$(1)) $(handoff_views) FORCE
	$$(call update_key,$(addprefix $(HANDOFF_FROM_$(1))/,6_final.odb 6_final.spef 6_final.v final.gds) \
	    $(PARTITION_VIEW_FILES) $(KIT_DIR)/lib.key $(HANDOFF_SCRIPTS) $(SESSION) $(CONSTRAINTS) $($(1)_FILES),\
	    $($(1)_SETTINGS) HANDOFF_CORNERS=$(HANDOFF_CORNERS))

$(HANDOFF)/$(1).done: $(HANDOFF)/$(1).key $(KIT_DIR)/lib.done
	@echo "hand-off views $(1)"
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF)/work/$(1) && mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	@ln -s $(abspath $(HANDOFF_FROM_$(1)))/6_final.odb $(abspath $(HANDOFF_FROM_$(1)))/6_final.spef $(HANDOFF)/work/$(1)/
	@cp $(HANDOFF_FROM_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(HANDOFF_FROM_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	@cp $(HANDOFF_FROM_$(1))/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	@$$(handoff_views_$(1))
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_MODE=$$$$mode VIEW_CORNER=$$$$corner \
	        $(call run_handoff,$(1),flow/handoff/sdc.tcl,sdc_$$$${mode}_$$$$corner) || exit 1; \
	    tail -n 7 $(HANDOFF)/work/$(1)/sdc_$$$${mode}_$$$$corner.log | head -n 1; \
	done; done
	@PINS_DB=$(HANDOFF)/work/$(1)/6_final.odb PINS_TABLE=$(HANDOFF)/$(1)/$(1)_pins.rst \
	    $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit flow/handoff/pins.tcl > $(HANDOFF)/work/$(1)/pins.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/work/$(1)/pins.log; exit 1; }
	@ls $(HANDOFF)/$(1)
	@touch $$@

.PRECIOUS: $(HANDOFF)/$(1).key $(HANDOFF)/$(1).done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).done)

# THE VIEWS' OWN CHECK
# A fresh OpenSTA session for every level, mode and corner. CHECK_SDC,
# CHECK_SPEF and CHECK_NETLIST name other inputs, to see it fail.
run_check = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_KIT_LIB=$(KIT_DIR)/lib \
	CHECK_VIEWS=$(HANDOFF)/$(1) CHECK_WORK=$(HANDOFF)/work/$(1) \
	sta -no_init -no_splash -threads $(NUM_THREADS) -exit flow/handoff/check.tcl

handoff-check: handoff
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF)/work/$$level/check_$${mode}_$$corner.log; \
	    $(call run_check,$$level,$$mode,$$corner) > $$log 2>&1 || failed=1; \
	    sed -n '/ parasitics: \| slack: \|: pass$$\|: FAIL$$\|^  /p' $$log; \
	done; done; done; \
	exit $$failed

# FAULTS
# Each bad input must fail the check with its own message: an SDC naming a
# port that the partition no longer has, an SDC without the grade's derates
# (as write_sdc leaves it), a SPEF with one net dropped, and a netlist with a
# cell that no library holds.
HANDOFF_FAULT := $(HANDOFF)/fault
fault_check = $(call run_check,bank_partition,func,ss) > $(HANDOFF_FAULT)/$(1).log 2>&1 \
	&& { echo "fault $(1): the check passed"; exit 1; }; \
	grep -q '$(2)' $(HANDOFF_FAULT)/$(1).log || { echo "fault $(1): failed without '$(2)'"; tail -n 5 $(HANDOFF_FAULT)/$(1).log; exit 1; }; \
	echo "fault $(1): caught"; grep '^  ' $(HANDOFF_FAULT)/$(1).log | head -n 3

handoff-fault: handoff
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	@sed 's/{clear_start}/{clear_begin}/' $(HANDOFF)/bank_partition/bank_partition_func_ss.sdc > $(HANDOFF_FAULT)/removed_port.sdc
	@grep -q clear_begin $(HANDOFF_FAULT)/removed_port.sdc
	@CHECK_SDC=$(HANDOFF_FAULT)/removed_port.sdc $(call fault_check,removed_port,sdc: .*clear_begin)
	@grep -v '^set_timing_derate' $(HANDOFF)/bank_partition/bank_partition_func_ss.sdc > $(HANDOFF_FAULT)/no_grade.sdc
	@! cmp -s $(HANDOFF)/bank_partition/bank_partition_func_ss.sdc $(HANDOFF_FAULT)/no_grade.sdc
	@CHECK_SDC=$(HANDOFF_FAULT)/no_grade.sdc $(call fault_check,no_grade,slack: all setup)
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(HANDOFF)/bank_partition/bank_partition.spef > $(HANDOFF_FAULT)/dropped_net.spef
	@! cmp -s $(HANDOFF)/bank_partition/bank_partition.spef $(HANDOFF_FAULT)/dropped_net.spef
	@CHECK_SPEF=$(HANDOFF_FAULT)/dropped_net.spef $(call fault_check,dropped_net,parasitics: 1 nets without parasitics)
	@sed '0,/ BUFx2_ASAP7_75t_R / s// BUFx2_ASAP7_75t_X /' $(HANDOFF)/bank_partition/bank_partition.v > $(HANDOFF_FAULT)/unknown_cell.v
	@grep -q BUFx2_ASAP7_75t_X $(HANDOFF_FAULT)/unknown_cell.v
	@CHECK_NETLIST=$(HANDOFF_FAULT)/unknown_cell.v $(call fault_check,unknown_cell,link: )

.PHONY: handoff handoff-check handoff-fault
