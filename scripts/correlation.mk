# ---------------------------------------------------------------- flow timing against sign-off's

CORRELATION_DIR ?= $(CHECKS_DIR)/correlation
SIGNOFF_DIR ?= build/signoff
CORRELATION_LEVELS ?= port_tile fabric_plane

correlation_libs = $(if $(filter slow,$(2)),$(KIT_SLOW_LIBS),$(KIT_FAST_LIBS)) $(SRAM_LIBS) \
	$(if $(filter fabric_plane,$(1)),$(CHECK_TILE_DIR)/views/port_tile_$(2).lib)

.PHONY: correlation correlation-fault

# Three sessions a level and corner: the final layout on its own SPEF, the global routes on
# the flow's estimate, and the final layout on sign-off's SPEF. Sign-off's facts leave out
# the tile clock pins, which the last one gives once its registers match sign-off's.
correlation:
	@status=0; \
	for level in $(CORRELATION_LEVELS); do \
		case $$level in \
			port_tile) layout=$(CHECK_TILE_DIR);; \
			fabric_plane) layout=$(CHECK_TOP_DIR);; \
			*) echo "correlation: no level $$level"; status=1; continue;; \
		esac; \
		rm -rf $(CORRELATION_DIR)/$$level; failed=0; \
		for corner in slow fast; do \
			case $$level/$$corner in \
				port_tile/slow) libs="$(call correlation_libs,port_tile,slow)";; \
				port_tile/fast) libs="$(call correlation_libs,port_tile,fast)";; \
				fabric_plane/slow) libs="$(call correlation_libs,fabric_plane,slow)";; \
				fabric_plane/fast) libs="$(call correlation_libs,fabric_plane,fast)";; \
			esac; \
			signoff_spef=$(SIGNOFF_DIR)/$$level/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
			for stage in routed global_routing signoff_parasitics; do \
				case $$stage in \
					routed) database=$$layout/final.odb; parasitics=$$layout/final.spef;; \
					global_routing) database=$$layout/groute.odb; parasitics=global_routing;; \
					signoff_parasitics) database=$$layout/final.odb; parasitics=$$signoff_spef;; \
				esac; \
				folder=$(CORRELATION_DIR)/$$level/$$stage/$$corner; mkdir -p $$folder; \
				CORR_LEVEL=$$level CORR_CORNER=$$corner CORR_DB=$$database CORR_PARASITICS=$$parasitics \
				CORR_LIBS="$$libs" CORR_SDC=constraints/$${level}_func.sdc CORR_OUT=$$folder \
				$(call check_timing_run,$$folder/session.log,scripts/correlation_dump.tcl) > $$folder/session.out 2>&1 \
					|| { failed=1; grep -h 'CORRELATION FAIL' $$folder/session.out \
						|| { echo "$$level $$stage $$corner: the session ended with an error"; tail -3 $$folder/session.out; }; }; \
			done; \
		done; \
		if [ $$failed = 1 ]; then status=1; continue; fi; \
		dumps() { echo "slow=$(CORRELATION_DIR)/$$level/$$1/slow fast=$(CORRELATION_DIR)/$$level/$$1/fast"; }; \
		python3 scripts/correlation.py --level $$level --signoff $(SIGNOFF_DIR)/$$level \
			--routed $$(dumps routed) --global-routing $$(dumps global_routing) \
			--signoff-parasitics $$(dumps signoff_parasitics) --out $(CORRELATION_DIR)/$$level/summary.txt || status=1; \
		echo; \
	done; \
	exit $$status

# One tile clock pin 5 ps late, in a copy of the top's session on sign-off's own SPEF taken
# as the routed one. The copy agrees with sign-off elsewhere, so that pin alone must fail.
# Its slacks differ from sign-off's by the timers alone, so they are not judged here.
CORRELATION_FAULT = correlation_tile_late_5ps
CORRELATION_FAULT_DIR = $(CORRELATION_DIR)/fault

correlation-fault:
	@rm -rf $(CORRELATION_FAULT_DIR); mkdir -p $(CORRELATION_FAULT_DIR)
	@reference=$(CORRELATION_DIR)/fabric_plane/signoff_parasitics; \
	cp -r $$reference/slow $(CORRELATION_FAULT_DIR)/ \
		&& awk -f tests/cases/$(CORRELATION_FAULT).awk $$reference/slow/sinks.txt > $(CORRELATION_FAULT_DIR)/slow/sinks.txt \
		&& python3 scripts/correlation.py --level fabric_plane --signoff $(SIGNOFF_DIR)/fabric_plane \
			--routed slow=$(CORRELATION_FAULT_DIR)/slow fast=$$reference/fast \
			--signoff-parasitics slow=$$reference/slow fast=$$reference/fast --slack-limit 1000 \
			--out $(CORRELATION_FAULT_DIR)/summary.txt
