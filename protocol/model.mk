# PROTOCOL MODEL CHECK
RUMUR ?= rumur
PROTOCOL_CC ?= cc
PROTOCOL_CFLAGS := -O2 -mcx16 -pthread
PROTOCOL_DIR := build/protocol
PROTOCOL_MODELS := dispatch bank_pipeline

.PHONY: model protocol-check protocol-negative

model: protocol-check protocol-negative

# GENERATE AND BUILD
$(PROTOCOL_MODELS:%=$(PROTOCOL_DIR)/%.c): $(PROTOCOL_DIR)/%.c: protocol/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --threads 2 --output $@ $<

$(PROTOCOL_MODELS:%=$(PROTOCOL_DIR)/%): %: %.c
	$(PROTOCOL_CC) $(PROTOCOL_CFLAGS) -o $@ $<

# RUN
protocol-check: $(PROTOCOL_MODELS:%=$(PROTOCOL_DIR)/%)
	@for m in $(PROTOCOL_MODELS); do \
	  echo "model $$m"; \
	  if ! (cd $(PROTOCOL_DIR) && ./$$m > $$m.log 2>&1); then \
	    grep -v '^[[:space:]]*thread\|further liveness' $(PROTOCOL_DIR)/$$m.log | tail -n 60; \
	    echo "model $$m: FAILED (log in $(PROTOCOL_DIR)/$$m.log)"; exit 1; \
	  fi; \
	  grep 'cover\|states,' $(PROTOCOL_DIR)/$$m.log; \
	done

# NEGATIVE RUNS
# Each variant must fail with the named error. One thread and no symmetry
# reduction give the shortest trace with plain names.
# $(1) run, $(2) model, $(3) sed program, $(4) expected error
define protocol_negative
	@mkdir -p $(PROTOCOL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	sed -e '$(3)' protocol/$(2).m > $(PROTOCOL_DIR)/$(1).m
	@! cmp -s protocol/$(2).m $(PROTOCOL_DIR)/$(1).m || { echo "$(1): variant equals protocol/$(2).m"; exit 1; }
	$(RUMUR) --threads 1 --symmetry-reduction off --output $(PROTOCOL_DIR)/$(1).c $(PROTOCOL_DIR)/$(1).m
	$(PROTOCOL_CC) $(PROTOCOL_CFLAGS) -o $(PROTOCOL_DIR)/$(1) $(PROTOCOL_DIR)/$(1).c
	@if (cd $(PROTOCOL_DIR) && ./$(1) > $(1).log 2>&1); then \
	  echo "$(1): PASSED, a counterexample was expected"; exit 1; \
	fi
	@grep -q '$(4)' $(PROTOCOL_DIR)/$(1).log || { \
	  tail -n 40 $(PROTOCOL_DIR)/$(1).log; echo "$(1): failed without '$(4)'"; exit 1; }
	@echo "$(1): counterexample as expected, '$(4)' (trace in $(PROTOCOL_DIR)/$(1).log)"
endef

protocol-negative:
	$(call protocol_negative,bank_no_forward,bank_pipeline,s/FORWARD: true;/FORWARD: false;/,answer differs from the in-order test-and-set)
	$(call protocol_negative,bank_no_forward_lost_bit,bank_pipeline,s/FORWARD: true;/FORWARD: false;/;/assert hit = t_request.expect/d,no bit lost after draining)
	$(call protocol_negative,bank_wb_on_write_only,bank_pipeline,s/WB_EVERY_TEST: true;/WB_EVERY_TEST: false;/,answer differs from the in-order test-and-set)
	$(call protocol_negative,dispatch_window_collector,dispatch,s/RUNNING_COUNT: true;/RUNNING_COUNT: false;/,deadlock)
	$(call protocol_negative,dispatch_untagged_pop,dispatch,s/TAG_MATCH: true;/TAG_MATCH: false;/,tag retired with a lane outstanding)
