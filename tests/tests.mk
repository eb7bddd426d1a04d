# OWN SIMULATION SCRIPTS
# Each target writes its result to build/own/NAME.txt and fails with its
# script. The fault targets pass only when the script fails on its bad input.
OWN_BUILD = $(or $(BUILD),build)
OWN_DIR = $(OWN_BUILD)/own
SCAN_FIXTURE := tests/scan/fixture
SCAN_FIXTURE_ARGS := --netlist $(SCAN_FIXTURE)/cancrinite_bf.v --chains $(SCAN_FIXTURE)/cancrinite_bf_chains.txt \
	--partition-netlist $(SCAN_FIXTURE)/bank_partition.v --partition-chains $(SCAN_FIXTURE)/bank_partition_chains.txt

own_check = @mkdir -p $(OWN_DIR); set -o pipefail; $(1) 2>&1 | tee $(OWN_DIR)/$(2).txt

# The bad input must make the script fail with the line that names the fault,
# not with a crash or another miss.
define own_fault
	@mkdir -p $(OWN_DIR)
	@if $(1) > $(OWN_DIR)/$(2).txt 2>&1; then \
	    cat $(OWN_DIR)/$(2).txt; echo "$(2): the check passed on its bad input"; exit 1; \
	fi; \
	grep ' FAIL' $(OWN_DIR)/$(2).txt | tail -n 1; \
	grep -F -- '$(3)' $(OWN_DIR)/$(2).txt || { \
	    cat $(OWN_DIR)/$(2).txt; echo "$(2): the check failed without saying '$(3)'"; exit 1; }; \
	echo "$(2): caught"
endef

own-scan-bank_partition:
	$(call own_check,python3 tests/scan/scan_shift.py bank_partition,scan-bank_partition)

own-scan-cancrinite_bf:
	$(call own_check,python3 tests/scan/scan_shift.py cancrinite_bf,scan-cancrinite_bf)

own-scan-fixture:
	$(call own_check,python3 tests/scan/scan_shift.py cancrinite_bf $(SCAN_FIXTURE_ARGS) \
	    --out $(OWN_BUILD)/own_sim/scan/fixture,scan-fixture)

own-four-state:
	$(call own_check,tests/four_state/run.sh,four-state)

own-depth8:
	$(call own_check,tests/depth8/run.sh --depth 8 --target 750,depth8)

own-random-init:
	$(call own_check,tests/random_init/run.sh,random-init)

own: own-scan-bank_partition own-scan-cancrinite_bf own-four-state own-depth8 own-random-init

# BAD INPUTS
# Scan: two scan outputs swapped in a copy of the netlist. Four-state: CTRL
# without its reset. Depth: a target above one fingerprint a cycle. Random
# start: the snapshot checks without the flag that waits for a reset.
own-fault-scan-bank_partition:
	$(call own_fault,python3 tests/scan/scan_shift.py bank_partition --fault,scan-bank_partition-fault,pattern of chain 1 seen)

own-fault-scan-cancrinite_bf:
	$(call own_fault,python3 tests/scan/scan_shift.py cancrinite_bf --fault,scan-cancrinite_bf-fault,pattern of chain 17 seen)

own-fault-scan-fixture:
	$(call own_fault,python3 tests/scan/scan_shift.py cancrinite_bf $(SCAN_FIXTURE_ARGS) --fault \
	    --out $(OWN_BUILD)/own_sim/scan/fixture_fault,scan-fixture-fault,pattern of chain 17 seen)

own-fault-four-state:
	$(call own_fault,tests/four_state/run.sh --fault,four-state-fault,FIGURE unknown fp_ready)

own-fault-depth8:
	$(call own_fault,tests/depth8/run.sh --depth 8 --target 1001,depth8-fault,target at least 1001)

own-fault-random-init:
	$(call own_fault,tests/random_init/run.sh --fault,random-init-fault,Assertion failed in random_init_tb.dut.u_counters)

own-faults: own-fault-scan-bank_partition own-fault-scan-cancrinite_bf own-fault-four-state own-fault-depth8 \
	own-fault-random-init

.PHONY: own own-faults own-scan-bank_partition own-scan-cancrinite_bf own-scan-fixture own-four-state own-depth8 \
	own-random-init own-fault-scan-bank_partition own-fault-scan-cancrinite_bf own-fault-scan-fixture \
	own-fault-four-state own-fault-depth8 own-fault-random-init
