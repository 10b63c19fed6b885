# ---------------------------------------------------------------- own design checks

include tools/check_tools.mk

CHECKS_DIR := build/checks
# The layouts under check. After a functional ECO, SOURCE_ROOT names the
# patched copy of the sources that goes with its layouts.
CHECK_TILE_DIR ?= build/port_tile
CHECK_TOP_DIR ?= build/fabric_plane
export SOURCE_ROOT
CHECK_TILES := $(foreach port,0 1 2 3 4 5 6 7,g_port[$(port)].u_tile)

# The top's most advanced layout netlist, as it appears
CHECK_TOP_LAYOUT = $(firstword $(wildcard $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/route.v \
                     $(CHECK_TOP_DIR)/cts.v $(CHECK_TOP_DIR)/place.v))

export CHECK_SIM_LIST
export CHECK_SIM_CACHE := $(CHECKS_DIR)/sim_cache
export CELL_MODELS = $(CHECKS_DIR)/models/cells.v $(CHECKS_DIR)/models/physical.v

.PHONY: own-checks own-checks-faults flat-timing scan-shift reset-x design-targets latency-netlist tile-arrivals power-split drop-map

# Kit cell models, and empty ones for the physical cells
$(CHECKS_DIR)/models/cells.v: tools/check_tools.mk
	@mkdir -p $(@D)
	$(call check_cell_models,$(KIT_SLOW_LIBS),$@,$(@D)/models.log)
	awk '/^MACRO (TAPCELL|FILLER|DECAP)/ {print "module " $$2 "; endmodule"}' $(KIT_CELL_LEFS) \
		| sort -u > $(@D)/physical.v

# Flat timing, each mode at SS and TT, and hold at FF too
FLAT_TOP_NETLIST ?= $(CHECK_TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(CHECK_TOP_DIR)/final.spef
FLAT_TILE_NETLIST ?= $(CHECK_TILE_DIR)/final.v
FLAT_TILE_SPEF ?= $(CHECK_TILE_DIR)/final.spef
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_TOP ?= fabric_plane
FLAT_SESSIONS := func/slow func/typical func/fast shift/slow shift/typical shift/fast

flat_libs = $(if $(filter slow,$(1)),$(KIT_SLOW_LIBS),$(if $(filter typical,$(1)),$(KIT_TYPICAL_LIBS),$(KIT_FAST_LIBS))) $(SRAM_LIBS)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
		mode=$${session%/*}; corner=$${session#*/}; folder=$(FLAT_DIR)/$$mode/$$corner; \
		rm -rf $$folder; mkdir -p $$folder; \
		case $$corner in slow) libs="$(call flat_libs,slow)";; typical) libs="$(call flat_libs,typical)";; *) libs="$(call flat_libs,fast)";; esac; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$folder FLAT_TILES="$(CHECK_TILES)" \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
		FLAT_TOP=$(FLAT_TOP) FLAT_SDC=constraints/$(FLAT_TOP)_$$mode.sdc FLAT_LIBS="$$libs" FLAT_THREADS=$(TOOL_THREADS) \
		FLAT_ARRIVALS=$$([ $$mode = func ] && echo 1 || echo 0) FLAT_PERIOD_PS=$(FLAT_PERIOD_PS) \
		$(call check_timing_run,$$folder/session.log,scripts/flat_timing.tcl) > $$folder/session.out 2>&1 \
			|| status=1; \
		grep -q '^PASS' $$folder/summary.txt 2>/dev/null || status=1; \
		{ cat $$folder/summary.txt 2>/dev/null || grep -h 'FLAT FAIL' $$folder/session.out \
			|| { echo "mode $$mode corner $$corner: the session ended without a summary"; tail -3 $$folder/session.out; }; \
		  echo; } ; \
	done > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	exit $$status

# Scan shift through every chain, the tile alone and the top as laid out
SCAN_MODELS = $(CELL_MODELS) tb/models/icg_model.sv models/icg_sizes.sv models/fakeram_256x64.v models/fakeram7_64x21.v
SCAN_TOP_NETLIST ?= $(CHECK_TOP_LAYOUT)
scan_shift = python3 scripts/scan_shift.py --models $(SCAN_MODELS) --simulate $(CHECK_SIM_LIST)

scan-shift: $(CHECKS_DIR)/models/cells.v
	@status=0; \
	$(scan_shift) --netlist $(CHECK_TILE_DIR)/final.v --top port_tile --chains 2 \
		--out $(CHECKS_DIR)/scan/port_tile || status=1; \
	$(scan_shift) --netlist $(SCAN_TOP_NETLIST) $(CHECK_TILE_DIR)/final.v --top fabric_plane --chains 16 \
		--out $(CHECKS_DIR)/scan/fabric_plane || status=1; \
	exit $$status

# No control output unknown after reset, in the RTL and the synthesized netlists
reset-x: $(CHECKS_DIR)/models/cells.v
	@status=0; \
	scripts/four_state_reset.sh $(CHECKS_DIR)/reset rtl || status=1; \
	scripts/four_state_reset.sh $(CHECKS_DIR)/reset netlist \
		$(CHECK_TOP_DIR)/synth/synth.v $(CHECK_TILE_DIR)/synth/synth.v || status=1; \
	exit $$status

# Targets that sign-off does not measure
design_targets = python3 scripts/design_targets.py --tile-settings flow/port_tile/setup.tcl \
	--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS) --bus-plan doc/bus_plan.rst

design-targets:
	$(design_targets) --tile-def $(CHECK_TILE_DIR)/final.def --tile-netlist $(CHECK_TILE_DIR)/final.v \
		--tile-synth $(CHECK_TILE_DIR)/synth/synth.v --top-netlist $(CHECK_TOP_LAYOUT) \
		--arrivals slow=$(FLAT_DIR)/func/slow/arrivals.txt fast=$(FLAT_DIR)/func/fast/arrivals.txt \
		--stations tests/cases/bus_plan_stations.csv \
		--station-netlist synthesized=$(CHECK_TOP_DIR)/synth/synth.v layout=$(CHECK_TOP_LAYOUT) \
		$(port_offsets) --out $(CHECKS_DIR)/targets/summary.txt

# The tile's stream port register offsets of release 1.3, whose tile is release 1.2's, against
# which later layouts are reported. The port budgets without common-path credit
# (no-credit-ports) bind them. Write the file again only from tile-arrivals on that tile.
PORT_OFFSETS_RELEASE := 1.3
PORT_OFFSETS_REFERENCE := runs/port_tile_port_offsets_1_2.csv
port_offsets = --tile-arrivals slow=$(ARRIVALS_DIR)/port_tile/slow fast=$(ARRIVALS_DIR)/port_tile/fast \
	--offsets-reference $(PORT_OFFSETS_REFERENCE) --offsets-release $(PORT_OFFSETS_RELEASE) --offsets-report-only

.PHONY: port-offsets-reference
port-offsets-reference:
	python3 scripts/design_targets.py --write-offsets $(PORT_OFFSETS_REFERENCE) --offsets-layout $(CHECK_TILE_DIR) $(port_offsets)

# Latency bench on the routed netlists; the RTL top stands in until the top is routed
LATENCY_TOP_NETLIST ?= $(or $(wildcard $(CHECK_TOP_DIR)/final.v),rtl)

latency-netlist: $(CHECKS_DIR)/models/cells.v
	scripts/latency_netlist.sh $(CHECKS_DIR)/latency $(LATENCY_TOP_NETLIST) $(CHECK_TILE_DIR)/final.v

# Timing through the plane's own views, for the layouts under check
include scripts/plane_view.mk
include scripts/correlation.mk
PLANE_VIEW_NETLIST := $(CHECK_TOP_DIR)/final.v
PLANE_VIEW_SPEF := $(CHECK_TOP_DIR)/final.spef
PLANE_VIEW_VIEWS := $(CHECK_TOP_DIR)/views
PLANE_VIEW_TILE_VIEWS := $(CHECK_TILE_DIR)/views

# Port groups without common-path credit, from the sessions of plane-view-timing
NO_CREDIT_DIR := $(CHECKS_DIR)/no_credit_ports
NO_CREDIT_SESSIONS := func/slow func/fast shift/slow shift/fast

.PHONY: no-credit-ports
no-credit-ports:
	python3 scripts/no_credit_ports.py --dir $(PLANE_VIEW_DIR) --sessions $(NO_CREDIT_SESSIONS) --out $(NO_CREDIT_DIR)

# Every check runs, so a failure early leaves the later figures in place
OWN_CHECKS := flat-timing tile-arrivals scan-shift reset-x design-targets latency-netlist plane-view-timing no-credit-ports \
	spare-check correlation

# A failing check whose name heads a row of tb/pending is a listed miss: it is
# reported as failed with the row's reason, and the rest of the release goes on.
OWN_CHECKS_PENDING ?= tb/pending

own-checks:
	@test -f $(OWN_CHECKS_PENDING) || { echo "no $(OWN_CHECKS_PENDING)"; exit 1; }; \
	passed=0; failed=0; listed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		row=$$(awk -v name="$$check" '$$1 == name { print; exit }' $(OWN_CHECKS_PENDING)); \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
			[ -z "$$row" ] || echo "== $$check passed, but tb/pending still lists it"; \
		elif [ -n "$$row" ]; then listed=$$((listed + 1)); \
			echo "== $$check failed, a listed miss: $$(echo "$$row" | sed -E 's/^[^[:space:]]+[[:space:]]+//')"; \
		else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$listed failed as listed in tb/pending, $$failed failed"; \
	test $$failed -eq 0

# Each check must fail on its own bad input from tests/cases
FAULTS_DIR := $(CHECKS_DIR)/faults

own-checks-faults: $(CHECKS_DIR)/models/cells.v
	@rm -rf $(FAULTS_DIR); mkdir -p $(FAULTS_DIR); caught=0; missed=0; \
	expect_failure() { \
		name=$$1; sign=$$2; shift 2; \
		if "$$@" > $(FAULTS_DIR)/$$name.log 2>&1; then \
			missed=$$((missed + 1)); echo "$$name: the check passed on a bad input"; \
		elif ! grep -m1 -E "$$sign" $(FAULTS_DIR)/$$name.log > $(FAULTS_DIR)/$$name.sign; then \
			missed=$$((missed + 1)); echo "$$name: the check failed, but not on the fault, see $(FAULTS_DIR)/$$name.log"; \
		else \
			caught=$$((caught + 1)); echo "$$name: fails as it should: $$(cat $(FAULTS_DIR)/$$name.sign)"; \
		fi; \
	}; \
	expect_failure flat_period '^setup worst -' $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FAULTS_DIR)/flat \
		FLAT_TOP_NETLIST=$(CHECK_TILE_DIR)/final.v FLAT_TOP_SPEF=$(CHECK_TILE_DIR)/final.spef \
		FLAT_PERIOD_PS=$$(cat tests/cases/flat_period_ps.txt) FLAT_SESSIONS=func/slow CHECK_TILES=none \
		FLAT_TOP=port_tile; \
	for fault in enable link; do \
		expect_failure scan_$$fault '[1-9][0-9]* mismatches|ends at .*, not at' $(scan_shift) --netlist $(CHECK_TILE_DIR)/final.v --top port_tile --chains 2 \
			--out $(FAULTS_DIR)/scan_$$fault --fault tests/cases/scan_fault_$$fault.json; \
	done; \
	expect_failure reset_x 'unknown: ' scripts/four_state_reset.sh $(FAULTS_DIR)/reset rtl -- $$(cat tests/cases/reset_x_hready.args); \
	expect_failure stations 'disagrees with the bus plan' $(design_targets) --only stations --stations tests/cases/bus_plan_stations_bad.csv \
		--station-netlist synthesized=$(CHECK_TOP_DIR)/synth/synth.v --out $(FAULTS_DIR)/stations.txt; \
	expect_failure latency 'LATENCY FAIL' scripts/latency_netlist.sh $(FAULTS_DIR)/latency rtl $(CHECK_TILE_DIR)/final.v \
		tests/cases/latency_extra_stations.sed; \
	sed -f tests/cases/power_sources_extra_point.sed signoff/fabric_plane.common.toml > $(FAULTS_DIR)/power_sources.toml; \
	expect_failure power_sources 'differs from' python3 scripts/power_sources.py --floorplan $(FABRIC_PLANE_DIR)/power_sources.txt \
		--config $(FAULTS_DIR)/power_sources.toml --check; \
	expect_failure power_split 'fields, the header has' python3 scripts/power_split.py --tsv tests/cases/power_split_bad.tsv \
		--netlist $(CHECK_TILE_DIR)/final.v; \
	expect_failure clock_arrivals 'unparsed line' python3 scripts/clock_arrivals.py \
		--before tests/cases/clock_arrivals_unparsed.txt $(ARRIVALS_DIR)/port_tile/slow/port_registers.txt \
		--after $(ARRIVALS_DIR)/port_tile/slow/arrivals.txt $(ARRIVALS_DIR)/port_tile/slow/port_registers.txt; \
	expect_failure drop_map 'unparsed line' python3 scripts/drop_map.py tests/cases/drop_map_short_row.csv --supply 0.7 \
		--die 10 10 --scale-mv 1; \
	for corner in slow fast; do \
		awk -f tests/cases/arrivals_late_100ps.awk $(FLAT_DIR)/func/$$corner/arrivals.txt > $(FAULTS_DIR)/arrivals_late_$$corner.txt || true; \
	done; \
	expect_failure mean_arrival '^plane mean register arrival, (slow|fast) +at most [0-9.]+ ps +[0-9.]+ ps +FAIL' \
		$(design_targets) --only mean --arrivals slow=$(FAULTS_DIR)/arrivals_late_slow.txt \
		fast=$(FAULTS_DIR)/arrivals_late_fast.txt --out $(FAULTS_DIR)/mean_arrival.txt; \
	expect_failure port_offsets '^tile stream port offsets against [0-9.]+, fast .*not measured +FAIL' \
		$(design_targets) --only offsets --tile-arrivals slow=$(ARRIVALS_DIR)/port_tile/slow fast=$(FAULTS_DIR)/no_arrivals \
		--offsets-reference $(PORT_OFFSETS_REFERENCE) --offsets-release $(PORT_OFFSETS_RELEASE) --offsets-report-only \
		--out $(FAULTS_DIR)/port_offsets/summary.txt; \
	mkdir -p $(FAULTS_DIR)/no_credit/func; \
	cp -r $(PLANE_VIEW_DIR)/func/fast $(FAULTS_DIR)/no_credit/func/ \
		&& sed -i -f tests/cases/no_credit_short_hold.sed $(FAULTS_DIR)/no_credit/func/fast/plane/groups.txt || true; \
	expect_failure no_credit '^FAIL func fast ingress6 out hold: ' python3 scripts/no_credit_ports.py \
		--dir $(FAULTS_DIR)/no_credit --sessions func/fast --out $(FAULTS_DIR)/no_credit/check; \
	sed -f tests/cases/spare_missing.sed $(CHECK_TILE_DIR)/final.v > $(FAULTS_DIR)/spare_missing.v; \
	expect_failure spare_missing '^FAIL planned spares present: spare_i10_nor2 .*missing from the netlist' \
		$(call spare_check_tile,$(CHECK_TILE_DIR)/final.def,$(FAULTS_DIR)/spare_missing.v,$(FAULTS_DIR)/spare_missing.txt); \
	sed -f tests/cases/spare_resized.sed $(CHECK_TILE_DIR)/final.def > $(FAULTS_DIR)/spare_resized.def; \
	expect_failure spare_resized '^FAIL planned spares present: spare_i10_nand2_0 is [^ ]+ in the DEF, .*\(resized\)' \
		$(call spare_check_tile,$(FAULTS_DIR)/spare_resized.def,$(CHECK_TILE_DIR)/final.v,$(FAULTS_DIR)/spare_resized.txt); \
	awk -f tests/cases/spare_far_island.awk $(CHECK_TILE_DIR)/final.def > $(FAULTS_DIR)/spare_far_island.def; \
	expect_failure spare_reach '^FAIL reach, [0-9.]+ um: [0-9]+ of [0-9]+ logic cells are farther than' \
		$(call spare_check_tile,$(FAULTS_DIR)/spare_far_island.def,$(CHECK_TILE_DIR)/final.v,$(FAULTS_DIR)/spare_reach.txt); \
	sed -f tests/cases/spare_untied.sed $(CHECK_TILE_DIR)/final.v > $(FAULTS_DIR)/spare_untied.v; \
	expect_failure spare_untied '^FAIL ties: spare_i10_nand2_0/B is unconnected' \
		$(call spare_check_tile,$(CHECK_TILE_DIR)/final.def,$(FAULTS_DIR)/spare_untied.v,$(FAULTS_DIR)/spare_untied.txt); \
	sed -f tests/cases/spare_flop_off_chain.sed $(CHECK_TILE_DIR)/final.v > $(FAULTS_DIR)/spare_off_chain.v; \
	expect_failure spare_off_chain '^FAIL scan chain: spare_i10_flop SI comes from ' \
		$(call spare_check_tile,$(CHECK_TILE_DIR)/final.def,$(FAULTS_DIR)/spare_off_chain.v,$(FAULTS_DIR)/spare_off_chain.txt); \
	sed -f tests/cases/spare_flop_rvt.sed $(CHECK_TILE_DIR)/final.def > $(FAULTS_DIR)/spare_rvt.def; \
	expect_failure spare_rvt '^FAIL spares LVT: spare_i10_flop is SDFHx1_ASAP7_75t_R in the DEF, not LVT' \
		$(call spare_check_tile,$(FAULTS_DIR)/spare_rvt.def,$(CHECK_TILE_DIR)/final.v,$(FAULTS_DIR)/spare_rvt.txt); \
	expect_failure correlation_tile_pin '^routed +SS +g_port\[3\]\.u_tile/clk .*FAIL$$' \
		$(MAKE) --no-print-directory correlation-fault CORRELATION_FAULT_DIR=$(FAULTS_DIR)/correlation; \
	if $(MAKE) --no-print-directory plane-view-timing-fault > $(FAULTS_DIR)/plane_view.log 2>&1; then \
		caught=$$((caught + 1)); echo "plane_view: $$(tail -1 $(FAULTS_DIR)/plane_view.log)"; \
	else \
		missed=$$((missed + 1)); echo "plane_view: the damaged view was not caught, see $(FAULTS_DIR)/plane_view.log"; \
	fi; \
	echo "$$caught faults caught, $$missed missed"; \
	test $$missed -eq 0

# Clock arrival at the tile alone, at SS and FF, for the mean arrival and the
# port registers' offsets; the top's come from flat-timing
ARRIVALS_DIR ?= $(CHECKS_DIR)/arrivals
tile-arrivals:
	@status=0; \
	for corner in slow fast; do \
		folder=$(ARRIVALS_DIR)/port_tile/$$corner; rm -rf $$folder; mkdir -p $$folder; \
		libs="$$([ $$corner = slow ] && echo '$(call flat_libs,slow)' || echo '$(call flat_libs,fast)')"; \
		FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$$folder FLAT_TILES=none FLAT_TOP=port_tile \
		FLAT_TOP_NETLIST=$(CHECK_TILE_DIR)/final.v FLAT_TOP_SPEF=$(CHECK_TILE_DIR)/final.spef \
		FLAT_SDC=constraints/port_tile_func.sdc FLAT_LIBS="$$libs" FLAT_THREADS=$(TOOL_THREADS) FLAT_ARRIVALS=1 \
		FLAT_PERIOD_PS=$(FLAT_PERIOD_PS) \
		$(call check_timing_run,$$folder/session.log,scripts/flat_timing.tcl) > $$folder/session.out 2>&1 \
			|| status=1; \
		test -s $$folder/arrivals.txt -a -s $$folder/port_registers.txt || status=1; \
		head -3 $$folder/summary.txt 2>/dev/null || tail -3 $$folder/session.out; \
	done; \
	exit $$status

# Power split of each level's sign-off power run, by unit, category and register group
POWER_SPLIT_DIR := $(CHECKS_DIR)/power
power-split:
	@mkdir -p $(POWER_SPLIT_DIR)
	python3 scripts/power_split.py build/signoff/port_tile --title "port_tile, sign-off power at TT" \
		> $(POWER_SPLIT_DIR)/port_tile.txt
	python3 scripts/power_split.py build/signoff/fabric_plane --title "fabric_plane, own cells, sign-off power at TT" \
		> $(POWER_SPLIT_DIR)/fabric_plane.txt
	@head -30 $(POWER_SPLIT_DIR)/port_tile.txt

# The tile's static drop on VDD from its sign-off run, drawn over the die with
# the SRAMs grey, and its worst pins; sign-off's power corner is TT at 0.7 V
DROP_MAP_DIR := $(CHECKS_DIR)/drop
tile_die = $(shell awk '$$1 == "set" && $$2 == "die_$(1)" {print $$3}' flow/port_tile/setup.tcl)
drop-map:
	@mkdir -p $(DROP_MAP_DIR)
	python3 scripts/drop_map.py build/signoff/port_tile/ir/VDD.voltage.csv --supply 0.7 \
		--die $(call tile_die,width) $(call tile_die,height) --scale-mv 2.5 \
		--def $(CHECK_TILE_DIR)/final.def --lef $(SRAM_LEFS) --png $(DROP_MAP_DIR)/port_tile_vdd.png \
		| tee $(DROP_MAP_DIR)/port_tile_vdd.txt
