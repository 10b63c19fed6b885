# Unit testbenches of the tile and the spine, run by `make unit-tests`

UNIT_DIR  := build/unit
UNIT_SEED := 1
VERILATOR ?= verilator

# List, top module, name
UNIT_BENCHES := \
	tests/unit/tile/files.f:tb:port_tile \
	tests/unit/tile/gated_groups.f:tb:gated_groups \
	tests/unit/spine/switch_network.f:switch_network_tb:switch_network \
	tests/unit/spine/ahb_slave.f:ahb_slave_tb:ahb_slave \
	tests/unit/spine/gated_links.f:tb:gated_links

# The gated-register benches again in Verilator, from a random start state
UNIT_RANDOM_START := \
	tests/unit/tile/gated_groups.f:gated_groups \
	tests/unit/spine/gated_links.f:gated_links

UNIT_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 3 --top-module tb

.PHONY: unit-tests
unit-tests:
	@mkdir -p $(UNIT_DIR)
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  list=$${bench%%:*}; rest=$${bench#*:}; top=$${rest%%:*}; name=$${rest#*:}; \
	  log=$(UNIT_DIR)/$$name.log; \
	  if $(SIM_UNIT_RUN) -f $$list --top $$top --seed $(UNIT_SEED) > $$log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result $$name: $$(grep -E 'passed,|PASSED|FAILED' $$log | tail -1)"; \
	done; \
	for bench in $(UNIT_RANDOM_START); do \
	  list=$${bench%%:*}; name=$${bench#*:}; \
	  log=$(UNIT_DIR)/$${name}_random.log; \
	  if $(VERILATOR) $(UNIT_VERILATOR_FLAGS) -f $$list --Mdir $(UNIT_DIR)/$${name}_random -o $$name > $$log 2>&1 \
	     && $(UNIT_DIR)/$${name}_random/$$name +seed=$(UNIT_SEED) +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) \
	        +verilator+error+limit+1000000 >> $$log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result $$name, random start: $$(grep -E 'passed,' $$log | tail -1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
