NUM_THREADS ?= 8
VT_FLAVOURS ?= R L
YOSYS ?= yosys
OPENROAD ?= openroad
BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME KIT_DIR NUM_THREADS VT_FLAVOURS
export TMPDIR := /tmp

# save_image draws the layout pictures without a display
export QT_QPA_PLATFORM := offscreen

COMMON := $(wildcard flow/common/*.tcl)
SESSION := flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl
CONSTRAINTS := flow/common/longlife.tcl /opt/signoff/sdc.tcl
TOOLS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)

# CONTENT KEYS
# A stage reruns when the hash of its inputs and settings changes, never
# because of a date. The key file is rewritten only when its content differs,
# so make's date check on it is a content check. $(1) lists files, $(2) words.
define update_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.inputs
	@{ cut -c1-64 $@.inputs; printf '%s\n' $(2) '$(TOOLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# KIT COPIES
KIT_SOURCES := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*) \
               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# A clock gate held open by its test enable passes no rising edge in
# OpenSTA, because the condition of its falling arc disables the default
# arc. The copies drop that condition, as the sign-off timer does, so that
# shift mode is timed. Functional timing is unchanged.
KIT_MEND := s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g

$(KIT_DIR)/lib.key: FORCE
	$(call update_key,$(KIT_SOURCES),'$(KIT_MEND)')

$(KIT_DIR)/lib.done: $(KIT_DIR)/lib.key
	@rm -rf $(KIT_DIR)/lib && mkdir -p $(KIT_DIR)/lib
	@for file in $(KIT_SOURCES); do \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) gzip -dc $$file > $(KIT_DIR)/lib/$$name ;; *) cp $$file $(KIT_DIR)/lib/$$name ;; esac; \
	done
	@perl -0pi -e '$(KIT_MEND)' $(KIT_DIR)/lib/asap7sc7p5t_SEQ_*.lib
	@touch $@

# STAGES
# Each block fragment sets <block>_RTL, <block>_FILES (its scripts and
# constraints) and <block>_SETTINGS, and names itself in BLOCKS. A block's
# clock plan is read from the tree stage on and its ECO script in the ECO
# stage alone, so the keys before them leave them out.
run_yosys = BLOCK_SETUP=flow/$(1)/setup.tcl OUT_DIR=$(2) RTL_FILES="$($(1)_RTL)" \
	$(YOSYS) -q -l $(2)/synth.log -c flow/common/synth.tcl > /dev/null \
	|| { tail -n 40 $(2)/synth.log; exit 1; }
placed_files = $(filter-out flow/$*/clock.tcl flow/$*/eco.tcl,$($*_FILES))
late_files = $(filter-out flow/$*/eco.tcl,$($*_FILES))

run_openroad = BLOCK=$(1) BLOCK_SETUP=flow/$(1)/setup.tcl OUT_DIR=$(BUILD)/$(1) \
	$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -n 40 $(BUILD)/$(1)/$(3).log; exit 1; }

$(BUILD)/%/synth.key: $(KIT_DIR)/lib.done FORCE
	$(call update_key,$($*_RTL) $(KIT_DIR)/lib.key flow/common/synth.tcl flow/common/kit.tcl flow/$*/setup.tcl,$($*_SETTINGS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	@echo "synth $*"
	@$(call run_yosys,$*,$(@D))
	@cat $(@D)/synth.summary.txt

# Trial depths are synthesized from a copy of the package under build/.
TRIAL_DEPTHS ?= 8 16 24

depths-%: $(KIT_DIR)/lib.done
	@for depth in $(TRIAL_DEPTHS); do \
	    mkdir -p $(BUILD)/$*/depth_$$depth; \
	    QUEUE_DEPTH=$$depth $(call run_yosys,$*,$(BUILD)/$*/depth_$$depth) || exit 1; \
	    printf 'QUEUE_DEPTH %-3s ' $$depth; cat $(BUILD)/$*/depth_$$depth/synth.summary.txt; \
	done

$(BUILD)/%/2_floorplan.key: $(BUILD)/%/synth.v FORCE
	$(call update_key,$< $(SESSION) flow/common/floorplan.tcl flow/common/scan.tcl $(placed_files),$($*_SETTINGS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.key
	@echo "floorplan $*"
	@$(call run_openroad,$*,flow/common/floorplan.tcl,2_floorplan)
	@cat $(@D)/2_floorplan.summary

$(BUILD)/%/3_global_place.key: $(BUILD)/%/2_floorplan.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/global_place.tcl flow/common/stitch.tcl $(placed_files),$($*_SETTINGS) NUM_THREADS=$(NUM_THREADS))

$(BUILD)/%/3_global_place.odb: $(BUILD)/%/3_global_place.key
	@echo "global placement $*"
	@$(call run_openroad,$*,flow/common/global_place.tcl,3_global_place)
	@cat $(@D)/3_global_place.summary

$(BUILD)/%/4_placed.key: $(BUILD)/%/3_global_place.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/place.tcl $(placed_files),$($*_SETTINGS) NUM_THREADS=$(NUM_THREADS))

$(BUILD)/%/4_placed.odb: $(BUILD)/%/4_placed.key
	@echo "repair and detailed placement $*"
	@$(call run_openroad,$*,flow/common/place.tcl,4_placed)
	@cat $(@D)/4_placed.summary

# Each corner's view is written in an openroad session of its own, because
# with several corners loaded a fast view takes the slow corner's
# clock-to-output.
VIEW_CORNERS ?= ss ff tt

$(BUILD)/%/views.key: $(BUILD)/%/6_final.odb FORCE
	$(call update_key,$< $(BUILD)/$*/6_final.spef $(SESSION) $(CONSTRAINTS) flow/common/views.tcl $($*_FILES),$($*_SETTINGS) VIEW_CORNERS=$(VIEW_CORNERS))

$(BUILD)/%/views.done: $(BUILD)/%/views.key
	@echo "views $*"
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(call run_openroad,$*,flow/common/views.tcl,views_$$corner) || exit 1; \
	done
	@touch $@

$(BUILD)/%/early_views.key: $(BUILD)/%/4_placed.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/views.tcl $(placed_files),$($*_SETTINGS) VIEW_CORNERS=$(VIEW_CORNERS))

$(BUILD)/%/early_views.done: $(BUILD)/%/early_views.key
	@echo "early views $*"
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_EARLY=1 VIEW_CORNER=$$corner $(call run_openroad,$*,flow/common/views.tcl,early_views_$$corner) || exit 1; \
	done
	@touch $@

# TREE, ROUTING AND GDS
# These stages run on ROUTE_THREADS, pinned so that a run repeats exactly.
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
STREAM_FILES := $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
                $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

HOLD := flow/common/hold.tcl flow/common/trunk_route.tcl flow/common/extract.tcl
run_late = NUM_THREADS=$(ROUTE_THREADS) BLOCK=$(1) BLOCK_SETUP=flow/$(1)/setup.tcl OUT_DIR=$(BUILD)/$(1) \
	$(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -n 40 $(BUILD)/$(1)/$(3).log; exit 1; }

$(BUILD)/%/5_cts.key: $(BUILD)/%/4_placed.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/modes.tcl flow/common/cts.tcl flow/common/leaf_tree.tcl $(late_files),$($*_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.key
	@echo "clock tree and repair $*"
	@$(call run_late,$*,flow/common/cts.tcl,5_cts)
	@cat $(@D)/5_cts.summary

$(BUILD)/%/6_routed.key: $(BUILD)/%/5_cts.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/modes.tcl flow/common/route.tcl $(HOLD) $(late_files),$($*_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/%/6_routed.odb: $(BUILD)/%/6_routed.key
	@echo "routing $*"
	@$(call run_late,$*,flow/common/route.tcl,6_routed)
	@cat $(@D)/6_routed.summary

# The ECO repairs what the extraction of the routed block still shows, in
# both modes, and routes the changes.
$(BUILD)/%/6_eco.key: $(BUILD)/%/6_routed.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/modes.tcl flow/common/eco.tcl flow/common/eco_rounds.sh \
	    $(HOLD) $($*_FILES),$($*_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/%/6_eco.odb: $(BUILD)/%/6_eco.key
	@echo "ECO $*"
	@OPENROAD=$(OPENROAD) flow/common/eco_rounds.sh $* $(@D) 1 $(ROUTE_THREADS)
	@cat $(@D)/6_eco.summary

$(BUILD)/%/6_final.key: $(BUILD)/%/6_eco.odb FORCE
	$(call update_key,$< $(SESSION) $(CONSTRAINTS) flow/common/final.tcl flow/common/stitch.tcl $(STREAM_FILES) $($*_FILES),$($*_SETTINGS) '$(shell $(KLAYOUT) -v 2>/dev/null)')

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.key
	@echo "final database and GDS $*"
	@KLAYOUT=$(KLAYOUT) $(call run_late,$*,flow/common/final.tcl,6_final)
	@cat $(@D)/6_final.summary

.PRECIOUS: $(BUILD)/%/5_cts.key $(BUILD)/%/5_cts.odb $(BUILD)/%/6_routed.key $(BUILD)/%/6_routed.odb \
           $(BUILD)/%/6_eco.key $(BUILD)/%/6_eco.odb $(BUILD)/%/6_final.key $(BUILD)/%/6_final.odb

cts-%: $(BUILD)/%/5_cts.odb ;
route-%: $(BUILD)/%/6_routed.odb ;
eco-%: $(BUILD)/%/6_eco.odb ;
final-%: $(BUILD)/%/6_final.odb ;

# CI CHECKS
# Run on every call: they read the database and the constraints as they are.
# CHECK_DB and CHECK_SDC name other inputs, to see a check fail.
CHECK_DB ?=
CHECK_SDC ?=

$(BUILD)/%/ci.log: $(BUILD)/%/3_global_place.odb FORCE
	@echo "checks $*"
	@CHECK_DB=$(or $(CHECK_DB),$<) CHECK_SDC=$(CHECK_SDC) $(call run_openroad,$*,flow/common/checks.tcl,ci)
	@grep "^check" $@

.PRECIOUS: $(BUILD)/%/synth.key $(BUILD)/%/synth.v $(BUILD)/%/2_floorplan.key $(BUILD)/%/2_floorplan.odb \
           $(BUILD)/%/3_global_place.key $(BUILD)/%/3_global_place.odb $(BUILD)/%/4_placed.key \
           $(BUILD)/%/4_placed.odb $(BUILD)/%/views.key $(BUILD)/%/views.done $(BUILD)/%/early_views.key \
           $(BUILD)/%/early_views.done $(BUILD)/%/ci.log

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
global-place-%: $(BUILD)/%/3_global_place.odb ;
place-%: $(BUILD)/%/4_placed.odb ;
views-%: $(BUILD)/%/views.done ;
early-views-%: $(BUILD)/%/early_views.done ;
ci-%: $(BUILD)/%/ci.log ;
