# ---------------------------------------------------------------- timing through the plane's views

PLANE_VIEW_NETLIST ?= build/fabric_plane/final.v
PLANE_VIEW_SPEF ?= build/fabric_plane/final.spef
PLANE_VIEW_VIEWS ?= build/fabric_plane/views
PLANE_VIEW_TILE_VIEWS ?= build/port_tile/views
PLANE_VIEW_DIR ?= build/checks/plane_view
PLANE_VIEW_SESSIONS ?= func/slow func/fast shift/slow shift/fast

plane_view_libs = $(if $(filter slow,$(1)),$(KIT_SLOW_LIBS),$(KIT_FAST_LIBS)) $(SRAM_LIBS)

plane_view_inputs = $(PLANE_VIEW_NETLIST) $(PLANE_VIEW_SPEF) $(PLANE_VIEW_VIEWS)/fabric_plane.lef \
	$(foreach corner,slow fast,$(PLANE_VIEW_VIEWS)/fabric_plane_$(corner).lib $(PLANE_VIEW_TILE_VIEWS)/port_tile_$(corner).lib) \
	constraints/fabric_plane_func.sdc constraints/fabric_plane_shift.sdc

.PHONY: plane-view-timing plane-view-timing-fault

# The routed session of each mode and corner goes first, since the session through the
# view takes its clock arrivals
plane-view-timing:
	@rm -rf $(PLANE_VIEW_DIR); mkdir -p $(PLANE_VIEW_DIR)
	@for file in $(plane_view_inputs); do \
		test -s $$file || { echo "missing input $$file" >&2; exit 1; }; \
		printf '%s  %s  %s\n' "$$(date -u -r $$file '+%Y-%m-%d %H:%M')" "$$(sha256sum < $$file | cut -c1-16)" $$file; \
	done > $(PLANE_VIEW_DIR)/inputs.txt
	@status=0; \
	for session in $(PLANE_VIEW_SESSIONS); do \
		mode=$${session%/*}; corner=$${session#*/}; \
		case $$corner in \
			slow) libs="$(call plane_view_libs,slow)";; \
			fast) libs="$(call plane_view_libs,fast)";; \
			*) echo "$$session: no corner $$corner"; status=1; continue;; \
		esac; \
		for side in plane view; do \
			folder=$(PLANE_VIEW_DIR)/$$session/$$side; mkdir -p $$folder; \
			PLANE_VIEW_SIDE=$$side PLANE_VIEW_MODE=$$mode PLANE_VIEW_CORNER=$$corner PLANE_VIEW_OUT=$$folder \
			PLANE_VIEW_SDC=constraints/fabric_plane_$$mode.sdc PLANE_VIEW_LIBS="$$libs" PLANE_VIEW_THREADS=$(TOOL_THREADS) \
			PLANE_VIEW_NETLIST=$(PLANE_VIEW_NETLIST) PLANE_VIEW_SPEF=$(PLANE_VIEW_SPEF) \
			PLANE_VIEW_TILE_LIB=$(PLANE_VIEW_TILE_VIEWS)/port_tile_$$corner.lib \
			PLANE_VIEW_LIB=$(PLANE_VIEW_VIEWS)/fabric_plane_$$corner.lib PLANE_VIEW_LEF=$(PLANE_VIEW_VIEWS)/fabric_plane.lef \
			PLANE_VIEW_CLOCKS=$(PLANE_VIEW_DIR)/$$session/plane/clocks.txt \
			$(call check_timing_run,$$folder/session.log,scripts/plane_view_timing.tcl) > $$folder/session.out 2>&1 \
				|| { status=1; grep -h 'PLANE VIEW FAIL' $$folder/session.out \
					|| { echo "$$side $$session: the session ended with an error"; tail -3 $$folder/session.out; }; break; }; \
		done; \
	done; \
	python3 scripts/plane_view_compare.py --dir $(PLANE_VIEW_DIR) --sessions $(PLANE_VIEW_SESSIONS) || status=1; \
	exit $$status

# The check must fail on a view with one port group's arcs ten times too large, on that
# group alone
PLANE_VIEW_FAULT = plane_view_scaled_arcs
PLANE_VIEW_FAULT_GROUP = ingress3
PLANE_VIEW_FAULT_DIR = $(PLANE_VIEW_DIR)/fault

plane-view-timing-fault:
	@rm -rf $(PLANE_VIEW_FAULT_DIR); mkdir -p $(PLANE_VIEW_FAULT_DIR)/views
	@cp $(PLANE_VIEW_VIEWS)/fabric_plane.lef $(PLANE_VIEW_FAULT_DIR)/views/
	@for corner in slow fast; do \
		sed -f tests/cases/$(PLANE_VIEW_FAULT).sed $(PLANE_VIEW_VIEWS)/fabric_plane_$$corner.lib \
			> $(PLANE_VIEW_FAULT_DIR)/views/fabric_plane_$$corner.lib; \
		if cmp -s $(PLANE_VIEW_VIEWS)/fabric_plane_$$corner.lib $(PLANE_VIEW_FAULT_DIR)/views/fabric_plane_$$corner.lib; then \
			echo "$(PLANE_VIEW_FAULT): the sed script changes nothing in the $$corner view"; exit 1; \
		fi; \
	done
	@log=$(PLANE_VIEW_FAULT_DIR)/check.log; \
	if $(MAKE) --no-print-directory plane-view-timing PLANE_VIEW_VIEWS=$(PLANE_VIEW_FAULT_DIR)/views \
		PLANE_VIEW_DIR=$(PLANE_VIEW_FAULT_DIR)/check > $$log 2>&1; then \
		echo "$(PLANE_VIEW_FAULT): the check passed on a bad input"; exit 1; \
	fi; \
	caught=$$(grep -cE '^(func|shift) +(slow|fast) $(PLANE_VIEW_FAULT_GROUP) .*differs by' $$log || true); \
	others=$$(grep -E '^(func|shift) +(slow|fast) ' $$log | grep -vE '^(func|shift) +(slow|fast) $(PLANE_VIEW_FAULT_GROUP) ' | grep -cv '  ok$$' || true); \
	if [ "$$caught" != "$(words $(PLANE_VIEW_SESSIONS))" ] || [ "$$others" != 0 ]; then \
		echo "$(PLANE_VIEW_FAULT): the check failed, but not on $(PLANE_VIEW_FAULT_GROUP) alone in every session, see $$log"; exit 1; \
	fi; \
	echo "$(PLANE_VIEW_FAULT): fails as it should: $$(grep -m1 -E '^(func|shift) +(slow|fast) $(PLANE_VIEW_FAULT_GROUP) ' $$log)"
