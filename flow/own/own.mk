# PHYSICAL CHECKS
# Targets that the sign-off command does not measure, read from each level's
# final database, netlist and extraction. A check prints one verdict line and
# keeps it in build/own/CHECK-LEVEL.txt, beside its log. The targets have no
# prerequisites, so that they never start a stage of the flow.
PHYSICAL_DIR = $(BUILD)/own
PHYSICAL_FAULTS = $(PHYSICAL_DIR)/faults
STA ?= sta

PHYSICAL_CHECKS_bank_partition := slvt utilization clock-tree trunks idle-power
PHYSICAL_CHECKS_cancrinite_bf := slvt clock-tree trunks flat-timing idle-power
OWN_PHYSICAL := $(foreach level,bank_partition cancrinite_bf,$(addprefix own-,$(addsuffix -$(level),$(PHYSICAL_CHECKS_$(level)))))

physical_slvt = $(OPENROAD) -no_init -exit flow/own/slvt.tcl
physical_utilization = $(OPENROAD) -no_init -exit flow/own/utilization.tcl
physical_trunks = $(OPENROAD) -no_init -exit flow/own/trunks.tcl
physical_clock-tree = $(STA) -no_init -no_splash -exit flow/own/clock_tree.tcl
physical_flat-timing = $(STA) -no_init -no_splash -exit flow/own/flat_timing.tcl
physical_idle-power = flow/own/idle_power.sh

# At the top, every partition instance takes the partition's netlist and
# extraction. The partition's power runs inside the top's RTL.
physical_inputs = BLOCK=$(1) DB=$(BUILD)/$(1)/6_final.odb NETLIST=$(BUILD)/$(1)/6_final.v SPEF=$(BUILD)/$(1)/6_final.spef \
	$(if $(filter cancrinite_bf,$(1)),PARTITION_NETLIST=$(BUILD)/bank_partition/6_final.v \
	PARTITION_SPEF=$(BUILD)/bank_partition/6_final.spef,RTL="$(filter-out $(cancrinite_bf_STUB),$(cancrinite_bf_RTL))")

# $(1) check, $(2) level, $(3) result folder, $(4) inputs in place of the
# final ones. A run that ends without a verdict writes a FAIL line.
define physical_run
	mkdir -p $(3); rm -f $(3)/$(1)-$(2).txt; \
	$(call physical_inputs,$(2)) $(4) OWN_DIR=$(3) $(physical_$(1)) > $(3)/$(1)-$(2).log 2>&1; \
	status=$$?; \
	if [ ! -s $(3)/$(1)-$(2).txt ]; then \
	    tail -n 5 $(3)/$(1)-$(2).log; \
	    echo "$(1) $(2): FAIL not run, see $(3)/$(1)-$(2).log" > $(3)/$(1)-$(2).txt; \
	fi; \
	cat $(3)/$(1)-$(2).txt; \
	[ $$status -eq 0 ] && grep -q ": PASS" $(3)/$(1)-$(2).txt
endef

# BAD INPUTS
# slvt: every second standard cell made SLVT. utilization: one SRAM taken
# out. trunks: the trunk with the most pins rerouted on M3. clock-tree: every
# buffer of the tree builder cut to BUFx2. flat-timing: the partition's capacitances
# twenty times larger. idle-power: every clock gate held open by its enable.
physical_fault_db = FAULT=$(1) DB=$(BUILD)/$(2)/6_final.odb FAULT_DB=$(PHYSICAL_FAULTS)/$(1)-$(2).odb \
	$(OPENROAD) -no_init -exit flow/own/faults.tcl > $(PHYSICAL_FAULTS)/$(1)-$(2).make.log 2>&1
fault_slvt = $(physical_fault_db)
fault_utilization = $(physical_fault_db)
fault_trunks = $(physical_fault_db)
fault_clock-tree = sed -E 's/^( *)BUF\S+ (\\?clkbuf_)/\1BUFx2_ASAP7_75t_R \2/' $(BUILD)/$(2)/6_final.v \
	> $(PHYSICAL_FAULTS)/$(1)-$(2).v
fault_flat-timing = awk '/^\*CAP/ {cap = 1} /^\*RES|^\*END/ {cap = 0} cap && $$1 ~ /^[0-9]+$$/ {$$NF *= 20} {print}' \
	$(BUILD)/bank_partition/6_final.spef > $(PHYSICAL_FAULTS)/$(1)-$(2).spef
open_gates := s/\.ENA\([^)]*\)/.ENA(1'b1)/
fault_idle-power = sed -E "$(open_gates)" $(BUILD)/$(2)/6_final.v > $(PHYSICAL_FAULTS)/$(1)-$(2).v \
	$(if $(filter cancrinite_bf,$(2)),&& sed -E "$(open_gates)" $(BUILD)/bank_partition/6_final.v \
	> $(PHYSICAL_FAULTS)/$(1)-partition.v)

bad_slvt = DB=$(PHYSICAL_FAULTS)/slvt-$(1).odb
bad_utilization = DB=$(PHYSICAL_FAULTS)/utilization-$(1).odb
bad_trunks = DB=$(PHYSICAL_FAULTS)/trunks-$(1).odb
bad_clock-tree = NETLIST=$(PHYSICAL_FAULTS)/clock-tree-$(1).v
bad_flat-timing = PARTITION_SPEF=$(PHYSICAL_FAULTS)/flat-timing-$(1).spef
bad_idle-power = NETLIST=$(PHYSICAL_FAULTS)/idle-power-$(1).v \
	$(if $(filter cancrinite_bf,$(1)),PARTITION_NETLIST=$(PHYSICAL_FAULTS)/idle-power-partition.v)

# TARGETS
# own-CHECK-LEVEL runs a check, own-fault-CHECK-LEVEL passes only when the
# check fails on its bad input with a FAIL verdict.
define physical_rules
own-$(1)-$(2):
	@$$(call physical_run,$(1),$(2),$$(PHYSICAL_DIR))

own-fault-$(1)-$(2):
	@mkdir -p $$(PHYSICAL_FAULTS)
	@$$(call fault_$(1),$(1),$(2)) || { echo "$(1) $(2): the bad input was not made"; exit 1; }
	@if $$(call physical_run,$(1),$(2),$$(PHYSICAL_FAULTS),$$(call bad_$(1),$(2))); then \
	    echo "$(1) $(2): the check passed on its bad input"; exit 1; \
	fi; \
	if grep -q ": FAIL not run" $$(PHYSICAL_FAULTS)/$(1)-$(2).txt; then \
	    echo "$(1) $(2): the check did not run on its bad input"; exit 1; \
	fi; \
	echo "$(1) $(2): caught"

.PHONY: own-$(1)-$(2) own-fault-$(1)-$(2)
endef
$(foreach level,bank_partition cancrinite_bf,$(foreach check,$(PHYSICAL_CHECKS_$(level)),\
	$(eval $(call physical_rules,$(check),$(level)))))

# LEVELS
# Every check of a level runs, and the target fails after the last if any
# failed.
own-physical-bank_partition own-physical-cancrinite_bf: own-physical-%:
	@failed=""; \
	$(foreach check,$(PHYSICAL_CHECKS_$*),{ $(call physical_run,$(check),$*,$(PHYSICAL_DIR)); } || failed="$$failed $(check)";) \
	[ -z "$$failed" ] || { echo "physical checks $*: failed$$failed"; exit 1; }

# A level's faults are prerequisites, so make -k runs them all.
$(foreach level,bank_partition cancrinite_bf,\
	$(eval own-physical-faults-$(level): $(foreach check,$(PHYSICAL_CHECKS_$(level)),own-fault-$(check)-$(level))))

.PHONY: own-physical-bank_partition own-physical-cancrinite_bf own-physical-faults-bank_partition \
	own-physical-faults-cancrinite_bf

# CLOCK GROUPS
# A report with no verdict: each clock group's register arrivals at the top's final database, for the closure note.
own-clock-groups:
	@mkdir -p $(PHYSICAL_DIR); BLOCK=cancrinite_bf BLOCK_SETUP=flow/cancrinite_bf/setup.tcl OUT_DIR=$(BUILD)/cancrinite_bf \
	    DB=$(BUILD)/cancrinite_bf/6_final.odb SPEF=$(BUILD)/cancrinite_bf/6_final.spef \
	    $(OPENROAD) -no_init -exit flow/own/clock_groups.tcl > $(PHYSICAL_DIR)/clock-groups.log 2>&1 \
	    || { tail -n 5 $(PHYSICAL_DIR)/clock-groups.log; exit 1; }
	@grep "^group" $(PHYSICAL_DIR)/clock-groups.log

.PHONY: own-clock-groups
