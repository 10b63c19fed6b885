# Cowberry-SF fabric plane: builds by level and stage

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-port_tile
.DELETE_ON_ERROR:

include tools/tools.mk
include model/model.mk

BUILD := build
export FLOW_HOME ?= /opt/orfs/flow

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS      := LVT RVT SLVT
kit_libs      = $(foreach vt,$(KIT_VTS),\
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
KIT_SLOW_LIBS  := $(call kit_libs,SS)
KIT_FAST_LIBS  := $(call kit_libs,FF)
KIT_TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RC         := $(PLATFORM_DIR)/setRC.tcl
SRAM_MACROS    := fakeram_256x64 fakeram7_64x21
SRAM_LIBS      := $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
SRAM_LEFS      := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Weak cells, flops without a scan twin, scan flops and clock gates stay out
# of synthesis and repair; scan flops come in by the scan step, clock gates
# only where the RTL instantiates them.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

export PLATFORM_DIR KIT_TECH_LEF KIT_CELL_LEFS KIT_RC
export KIT_SLOW_LIBS KIT_FAST_LIBS SRAM_LIBS SRAM_LEFS KIT_DONT_USE

# Each stage writes its database in build/LEVEL/ and runs again only when
# the content of its inputs changes. A stamp's date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do printf '%s ' "$$file"; sha256sum < "$$file"; done; \
	   printf '%s\n' '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- port tile

PORT_TILE_DIR := $(BUILD)/port_tile
PORT_TILE_UNITS := port_tile ingress_port input_queue group_table head_of_line \
                   uplink_serializer lane_receiver output_queue egress_port \
                   port_counters config_target sram_256x64 sram_64x21 clock_gate
PORT_TILE_RTL ?= rtl/fabric_pkg.sv $(wildcard $(foreach unit,$(PORT_TILE_UNITS),rtl/$(unit).sv))
PORT_TILE_SDC := constraints/port_tile.sdc
# The Vt recovery stage script is an input of that stage alone
PORT_TILE_FLOW := $(filter-out flow/common/vt_recovery.tcl,$(wildcard flow/common/*.tcl)) flow/common/spare_mix.csv flow/port_tile/setup.tcl

port_tile_synth_env = \
	SYNTH_TOP=port_tile SYNTH_OUT=$(PORT_TILE_DIR)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_RTL="$(PORT_TILE_RTL)" SYNTH_INCLUDE=rtl SYNTH_SDC=$(PORT_TILE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_UNITS="u_ingress_port u_input_queue u_group_table u_head_of_line u_uplink_serializer g_lane u_output_queue u_egress_port u_port_counters u_config_target"

$(PORT_TILE_DIR)/synth.stamp: $(PORT_TILE_RTL) $(PORT_TILE_SDC) tools/synthesis.tcl tools/tools.mk FORCE
	$(call stamp,$(port_tile_synth_env))

$(PORT_TILE_DIR)/synth/synth.v: $(PORT_TILE_DIR)/synth.stamp
	@mkdir -p $(@D)
	$(port_tile_synth_env) $(SYNTH_RUN) > $(PORT_TILE_DIR)/synth/synth.log 2>&1 || { tail -30 $(PORT_TILE_DIR)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(PORT_TILE_DIR)/synth/synth.log || true
	@cat $(PORT_TILE_DIR)/synth/cells_by_unit.txt

$(PORT_TILE_DIR)/floorplan.stamp: $(PORT_TILE_DIR)/synth/synth.v $(PORT_TILE_SDC) $(PORT_TILE_FLOW) \
		flow/port_tile/floorplan.tcl flow/port_tile/pins.tcl flow/port_tile/macros.tcl \
		flow/port_tile/power.tcl flow/port_tile/scan.tcl FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(KIT_DONT_USE))

$(PORT_TILE_DIR)/floorplan.odb: $(PORT_TILE_DIR)/floorplan.stamp
	$(PNR_RUN) -log $(PORT_TILE_DIR)/floorplan.log flow/port_tile/floorplan.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_DIR)/floorplan.log; exit 1; }

$(PORT_TILE_DIR)/place.stamp: $(PORT_TILE_DIR)/floorplan.odb $(PORT_TILE_FLOW) flow/port_tile/place.tcl \
		flow/port_tile/scan.tcl FORCE
	$(call stamp,$(FLOW_THREADS))

$(PORT_TILE_DIR)/place.odb: $(PORT_TILE_DIR)/place.stamp
	$(PNR_RUN) -log $(PORT_TILE_DIR)/place.log flow/port_tile/place.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_DIR)/place.log; exit 1; }
	python3 scripts/spare_netlist.py --netlist $(PORT_TILE_DIR)/synth/synth.v --top port_tile \
		--plan $(PORT_TILE_DIR)/spare_plan.csv --lef $(KIT_CELL_LEFS) --out $(PORT_TILE_DIR)/synth_spares.v
	@cat $(PORT_TILE_DIR)/reports/place_summary.txt

$(PORT_TILE_DIR)/place.def $(PORT_TILE_DIR)/place.v $(PORT_TILE_DIR)/synth_spares.v: $(PORT_TILE_DIR)/place.odb ;

.PHONY: synth-port_tile floorplan-port_tile place-port_tile early-port_tile check-port_tile equivalence-port_tile
synth-port_tile: $(PORT_TILE_DIR)/synth/synth.v
floorplan-port_tile: $(PORT_TILE_DIR)/floorplan.odb
place-port_tile: $(PORT_TILE_DIR)/place.odb

early-port_tile: $(PORT_TILE_DIR)/place.odb
	$(SIGNOFF) run signoff/port_tile.toml --early $(PORT_TILE_DIR)/place.def --out $(BUILD)/signoff/early-port_tile

# The floorplan check must also be seen to fail on a known bad layout
PORT_TILE_CHECK = python3 scripts/check_floorplan.py --settings flow/port_tile/setup.tcl --lef $(KIT_CELL_LEFS) $(SRAM_LEFS) \
	--netlist $(PORT_TILE_DIR)/synth/synth.v

check-port_tile: $(PORT_TILE_DIR)/place.odb
	$(PORT_TILE_CHECK) --def $(PORT_TILE_DIR)/place.def
	! $(PORT_TILE_CHECK) --def tests/cases/floorplan_bad.def > $(PORT_TILE_DIR)/check_bad_case.log
	@echo "the bad case fails as it should: $$(tail -1 $(PORT_TILE_DIR)/check_bad_case.log)"
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 228618 66960 ) ;/' $(PORT_TILE_DIR)/place.def > $(PORT_TILE_DIR)/place_old_outline.def
	! python3 scripts/check_floorplan.py --settings tests/cases/port_tile_old_outline.tcl --lef $(KIT_CELL_LEFS) $(SRAM_LEFS) \
		--netlist $(PORT_TILE_DIR)/synth/synth.v --def $(PORT_TILE_DIR)/place_old_outline.def > $(PORT_TILE_DIR)/check_old_outline.log
	grep -E '^FAIL  utilization' $(PORT_TILE_DIR)/check_old_outline.log
	@rm $(PORT_TILE_DIR)/place_old_outline.def

# Equivalence of the last netlist of the flow with the RTL
PORT_TILE_EQ_NETLIST ?= $(PORT_TILE_DIR)/place.v

$(PORT_TILE_DIR)/equivalence.stamp: $(PORT_TILE_EQ_NETLIST) $(PORT_TILE_RTL) tools/tools.mk FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(SRAM_LIBS))

$(PORT_TILE_DIR)/equivalence.pass: $(PORT_TILE_DIR)/equivalence.stamp
	$(call equiv_check,port_tile,$(PORT_TILE_RTL),$(PORT_TILE_EQ_NETLIST),$(realpath $(PORT_TILE_DIR))/equivalence,\
		$(KIT_SLOW_LIBS) $(SRAM_LIBS),$(PORT_TILE_DIR)/synth/stages)
	touch $@

equivalence-port_tile: $(PORT_TILE_DIR)/equivalence.pass

# ---------------------------------------------------------------- sign-off

SIGNOFF_LEVELS := port_tile fabric_plane
CI_STEPS := bench unit-tests place-port_tile equivalence-port_tile early-port_tile views-port_tile early-fabric_plane check-port_tile \
	handoff-gds-faults

.PHONY: bench ci
# Mutants run from the first landing whose bench passed, coverage from RTL freeze on.
BENCH_CHECKS := lock,design,bench,mutants,coverage
# One level at a time: each run writes its own folder under build/signoff,
# and a whole run takes most of the machine
bench:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench-$$level || status=1; \
	done; \
	exit $$status

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

-include flow/*/*.mk
include scripts/checks.mk
include scripts/spare.mk
include tests/unit/unit.mk
include scripts/handoff.mk
# A functional ECO's rules, read only while its patch stands in eco/. Its own
# synthesis runs the rules above in a make without them.
ifndef ECO_SYNTHESIS
ifneq ($(wildcard eco/rtl.patch),)
include eco/eco.mk
endif
endif

# ---------------------------------------------------------------- release

# Both levels from a clean checkout to GDS, the whole sign-off of the tile and
# then of the top, which needs the tile's PASS, the project's own checks (the
# tile's clock arrivals among them, which the design targets read), the power
# split and the tile's drop map for the run records, and every hand-off view.
.PHONY: signoff release handoff picture congestion-map
signoff:
	$(MAKE) views-port_tile views-fabric_plane
	$(power_sources) --check
	$(MAKE) signoff-only-port_tile
	$(MAKE) signoff-only-fabric_plane
	$(MAKE) own-checks
	$(MAKE) power-split drop-map
	$(MAKE) handoff

# A sign-off run alone, on what is built
SIGNOFF_ONLY := $(addprefix signoff-only-,port_tile fabric_plane)
.PHONY: $(SIGNOFF_ONLY)
$(SIGNOFF_ONLY): signoff-only-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS)

# The release: the same from a clean clone, with the sign-off's release bars, under
# which an open item fails
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# What the chip team receives, each file listed with its size and checksum
HANDOFF_FILES = \
	$(addprefix $(HANDOFF_TILE_DIR)/views/,port_tile.lef port_tile_slow.lib port_tile_typical.lib port_tile_fast.lib) \
	$(addprefix $(HANDOFF_TILE_DIR)/,final.gds final.v final.spef) \
	$(call handoff_sdcs,port_tile) \
	$(addprefix $(HANDOFF_TOP_DIR)/views/,fabric_plane.lef fabric_plane_slow.lib fabric_plane_typical.lib fabric_plane_fast.lib) \
	$(addprefix $(HANDOFF_TOP_DIR)/,final.gds final.v final.spef) \
	$(call handoff_sdcs,fabric_plane) \
	$(HANDOFF_DIR)/port_tile/port_tile_spares.csv $(HANDOFF_DIR)/fabric_plane/fabric_plane_spares.csv \
	doc/budgets.rst doc/bus_plan.rst doc/integration.rst

handoff:
	$(MAKE) views-port_tile views-fabric_plane
	$(MAKE) handoff-sdc-port_tile
	$(MAKE) handoff-sdc-fabric_plane
	$(MAKE) spare-lists SPARE_LIST_DIR=$(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	{ echo "Hand-off of the fabric plane, release 1.5, at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "bytes  sha256  file"; \
	  for file in $(HANDOFF_FILES); do \
		test -s $$file || { echo "missing hand-off file $$file" >&2; exit 1; }; \
		printf '%s  %s  %s\n' "$$(stat -c %s $$file)" "$$(sha256sum < $$file | cut -c1-16)" $$file; \
	  done; } > $(HANDOFF_DIR)/READY
	cat $(HANDOFF_DIR)/READY

# The README's pictures, made from the final layouts and scaled down
picture: $(BUILD)/fabric_plane/final.png $(BUILD)/port_tile/final.png
	convert $(BUILD)/fabric_plane/final.png -resize 1200x -strip PNG8:doc/images/fabric_plane.png
	convert $(BUILD)/port_tile/final.png -resize 600x -strip PNG8:doc/images/port_tile.png

$(BUILD)/port_tile/final.png: $(BUILD)/port_tile/final.odb
	{ for lef in $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $(BUILD)/port_tile/final.def"; \
	  echo "save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@"; \
	} > $(BUILD)/port_tile/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(BUILD)/port_tile/picture.tcl \
		> $(BUILD)/port_tile/picture.log 2>&1

# The top's global-routing overflow drawn over its floorplan
congestion-map: $(BUILD)/fabric_plane/route.odb
	python3 scripts/congestion_map.py --geometry $(BUILD)/fabric_plane/floorplan_geometry.tcl \
		--report $(BUILD)/fabric_plane/reports/congestion_after_repair.rpt --out doc/images/fabric_plane_congestion.png
