# ---------------------------------------------------------------- fabric plane (top)

FABRIC_PLANE_DIR := $(BUILD)/fabric_plane
FABRIC_PLANE_UNITS := fabric_plane switch_network switch_element expansion_element slot_timer \
                      bus_station ahb_slave reset_synchronizer clock_gate
FABRIC_PLANE_RTL ?= rtl/fabric_pkg.sv $(sort $(wildcard $(foreach unit,$(FABRIC_PLANE_UNITS),rtl/$(unit).sv) rtl/switch_*.sv))
FABRIC_PLANE_SDC := constraints/fabric_plane.sdc
FABRIC_PLANE_FLOW := $(filter-out flow/common/vt_recovery.tcl,$(wildcard flow/common/*.tcl)) flow/common/spare_mix.csv flow/fabric_plane/setup.tcl

# The tile's views, written by the tile's back end. The top always runs on them, so in a
# clean tree make builds the tile first.
PORT_TILE_VIEWS ?= $(PORT_TILE_DIR)/views
PORT_TILE_LEF ?= $(PORT_TILE_VIEWS)/port_tile.lef
PORT_TILE_SLOW_LIB ?= $(PORT_TILE_VIEWS)/port_tile_slow.lib
PORT_TILE_TYPICAL_LIB ?= $(PORT_TILE_VIEWS)/port_tile_typical.lib
PORT_TILE_FAST_LIB ?= $(PORT_TILE_VIEWS)/port_tile_fast.lib
FABRIC_PLANE_TILE_LEF := $(PORT_TILE_LEF)
FABRIC_PLANE_TILE_LIB := $(PORT_TILE_SLOW_LIB)

# Each corner's view has the tile's measured mean register insertion beside it
PORT_TILE_INSERTIONS := $(foreach corner,slow typical fast,$(PORT_TILE_VIEWS)/port_tile_$(corner).insertion)
$(PORT_TILE_LEF) $(PORT_TILE_SLOW_LIB) $(PORT_TILE_TYPICAL_LIB) $(PORT_TILE_FAST_LIB) $(PORT_TILE_INSERTIONS): $(PORT_TILE_VIEWS)/READY ;

# The reset synchronizer at the west edge is the top's only flop with an asynchronous clear
FABRIC_PLANE_DONT_USE := $(filter-out DFFASRHQN*,$(KIT_DONT_USE))

# Every corner of the tile, from the clock tree on
FABRIC_PLANE_TILE_TYPICAL_LIB := $(PORT_TILE_TYPICAL_LIB)
FABRIC_PLANE_TILE_FAST_LIB := $(PORT_TILE_FAST_LIB)
FABRIC_PLANE_TYPICAL_LIBS := $(call kit_libs,TT)

export FABRIC_PLANE_DIR FABRIC_PLANE_SDC FABRIC_PLANE_TILE_LEF FABRIC_PLANE_TILE_LIB FABRIC_PLANE_DONT_USE
export FABRIC_PLANE_TILE_TYPICAL_LIB FABRIC_PLANE_TILE_FAST_LIB FABRIC_PLANE_TYPICAL_LIBS

fabric_plane_synth_env = \
	SYNTH_TOP=fabric_plane SYNTH_OUT=$(FABRIC_PLANE_DIR)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_RTL="$(FABRIC_PLANE_RTL)" SYNTH_INCLUDE=rtl SYNTH_SDC=$(FABRIC_PLANE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(FABRIC_PLANE_TILE_LIB)" \
	SYNTH_DONT_USE="$(FABRIC_PLANE_DONT_USE)" SYNTH_COUNT_TOOL=$(SYNTH) \
	SYNTH_UNITS="g_port*station g_port*reset g_port*u_tile u_network u_slot_timer u_ahb_slave u_reset_synchronizer g_spine_reset g_request_station g_answer_station"

$(FABRIC_PLANE_DIR)/synth.stamp: $(FABRIC_PLANE_RTL) $(FABRIC_PLANE_SDC) $(FABRIC_PLANE_TILE_LIB) \
		tools/synthesis.tcl tools/tools.mk FORCE
	$(call stamp,$(fabric_plane_synth_env))

$(FABRIC_PLANE_DIR)/synth/synth.v: $(FABRIC_PLANE_DIR)/synth.stamp
	@mkdir -p $(@D)
	$(fabric_plane_synth_env) $(SYNTH_RUN) > $(FABRIC_PLANE_DIR)/synth/synth.log 2>&1 \
		|| { tail -30 $(FABRIC_PLANE_DIR)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(FABRIC_PLANE_DIR)/synth/synth.log || true
	@cat $(FABRIC_PLANE_DIR)/synth/cells_by_unit.txt

$(FABRIC_PLANE_DIR)/floorplan.stamp: $(FABRIC_PLANE_DIR)/synth/synth.v $(FABRIC_PLANE_SDC) $(FABRIC_PLANE_FLOW) \
		$(FABRIC_PLANE_TILE_LEF) $(FABRIC_PLANE_TILE_LIB) flow/fabric_plane/floorplan.tcl \
		flow/fabric_plane/tiles.tcl flow/fabric_plane/pins.tcl flow/fabric_plane/power.tcl \
		flow/fabric_plane/stations.tcl FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(FABRIC_PLANE_DONT_USE))

$(FABRIC_PLANE_DIR)/floorplan.odb: $(FABRIC_PLANE_DIR)/floorplan.stamp
	$(PNR_RUN) -log $(FABRIC_PLANE_DIR)/floorplan.log flow/fabric_plane/floorplan.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/floorplan.log | head; exit 1; }

$(FABRIC_PLANE_DIR)/place.stamp: $(FABRIC_PLANE_DIR)/floorplan.odb $(FABRIC_PLANE_FLOW) \
		flow/fabric_plane/place.tcl flow/fabric_plane/tiles.tcl flow/fabric_plane/scan.tcl FORCE
	$(call stamp,$(FLOW_THREADS))

$(FABRIC_PLANE_DIR)/place.odb: $(FABRIC_PLANE_DIR)/place.stamp
	$(PNR_RUN) -log $(FABRIC_PLANE_DIR)/place.log flow/fabric_plane/place.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/place.log | head; exit 1; }
	python3 scripts/spare_netlist.py --netlist $(FABRIC_PLANE_DIR)/synth/synth.v --top fabric_plane \
		--plan $(FABRIC_PLANE_DIR)/spare_plan.csv --lef $(KIT_CELL_LEFS) --out $(FABRIC_PLANE_DIR)/synth_spares.v
	@cat $(FABRIC_PLANE_DIR)/reports/place_summary.txt $(FABRIC_PLANE_DIR)/reports/place_paths.txt

.PHONY: synth-fabric_plane floorplan-fabric_plane place-fabric_plane
.PHONY: early-fabric_plane early-place-fabric_plane
synth-fabric_plane: $(FABRIC_PLANE_DIR)/synth/synth.v
floorplan-fabric_plane: $(FABRIC_PLANE_DIR)/floorplan.odb
place-fabric_plane: $(FABRIC_PLANE_DIR)/place.odb
$(FABRIC_PLANE_DIR)/synth_spares.v: $(FABRIC_PLANE_DIR)/place.odb ;

# CI holds the top's constraints to the limits on its synthesized netlist; the placed DEF
# is checked the same way after each placement.
early-fabric_plane: $(FABRIC_PLANE_DIR)/synth/synth.v
	$(SIGNOFF) run signoff/fabric_plane.toml --early $<

early-place-fabric_plane: $(FABRIC_PLANE_DIR)/place.odb
	$(SIGNOFF) run signoff/fabric_plane.toml --early $(FABRIC_PLANE_DIR)/place.def

# ---------------------------------------------------------------- fabric plane: clock tree to sign-off

# Every common script that the stages source (the estimate's values in extract.tcl among
# them), so that a change to any of them redoes the stages from the clock tree on
FABRIC_PLANE_BACKEND := $(FABRIC_PLANE_FLOW) flow/fabric_plane/tiles.tcl \
                        $(FABRIC_PLANE_SDC) $(FABRIC_PLANE_TILE_LIB) $(FABRIC_PLANE_TILE_FAST_LIB) $(PORT_TILE_INSERTIONS)

$(FABRIC_PLANE_DIR)/cts.stamp: $(FABRIC_PLANE_DIR)/place.odb $(FABRIC_PLANE_BACKEND) flow/fabric_plane/clock.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_DIR)/cts.odb: $(FABRIC_PLANE_DIR)/cts.stamp
	$(PNR_RUN) -log $(FABRIC_PLANE_DIR)/cts.log flow/fabric_plane/clock.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/cts.log | head; exit 1; }
	@cat $(FABRIC_PLANE_DIR)/reports/cts_summary.txt $(FABRIC_PLANE_DIR)/reports/cts_balance.rpt

$(FABRIC_PLANE_DIR)/route.stamp: $(FABRIC_PLANE_DIR)/cts.odb $(FABRIC_PLANE_BACKEND) flow/fabric_plane/route.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_DIR)/route.odb: $(FABRIC_PLANE_DIR)/route.stamp
	$(PNR_RUN) -log $(FABRIC_PLANE_DIR)/route.log flow/fabric_plane/route.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/route.log | head; exit 1; }
	@cat $(FABRIC_PLANE_DIR)/reports/route_summary.txt $(FABRIC_PLANE_DIR)/reports/route_balance.rpt

# The ECO stage repairs what extraction shows on the routed top, and passes the database on
# unchanged when nothing fails
$(FABRIC_PLANE_DIR)/eco.stamp: $(FABRIC_PLANE_DIR)/route.odb $(FABRIC_PLANE_BACKEND) flow/fabric_plane/eco.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_DIR)/eco.odb: $(FABRIC_PLANE_DIR)/eco.stamp
	$(PNR_RUN) -log $(FABRIC_PLANE_DIR)/eco.log flow/fabric_plane/eco.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/eco.log | head; exit 1; }
	@cat $(FABRIC_PLANE_DIR)/reports/eco_corners.rpt

# Vt recovery by master swaps alone, as at the tile
$(FABRIC_PLANE_DIR)/vt.stamp: $(FABRIC_PLANE_DIR)/eco.odb $(FABRIC_PLANE_BACKEND) flow/common/vt_recovery.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_DIR)/vt.odb: $(FABRIC_PLANE_DIR)/vt.stamp
	VT_LEVEL=fabric_plane $(PNR_RUN) -log $(FABRIC_PLANE_DIR)/vt.log flow/common/vt_recovery.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/vt.log | head; exit 1; }
	@sed -n '1,31p' $(FABRIC_PLANE_DIR)/reports/vt_recovery.rpt

# The tile's GDS is merged into the top's stream
FABRIC_PLANE_TILE_GDS := $(PORT_TILE_DIR)/final.gds
export FABRIC_PLANE_TILE_GDS

$(FABRIC_PLANE_DIR)/final.stamp: $(FABRIC_PLANE_DIR)/vt.odb $(FABRIC_PLANE_BACKEND) $(FABRIC_PLANE_TILE_GDS) \
		flow/fabric_plane/finish.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_DIR)/final.odb: $(FABRIC_PLANE_DIR)/final.stamp
	$(PNR_RUN) -log $(FABRIC_PLANE_DIR)/final.log flow/fabric_plane/finish.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/final.log | head; exit 1; }
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FABRIC_PLANE_DIR)/picture.tcl \
		> $(FABRIC_PLANE_DIR)/picture.log 2>&1
	@cat $(FABRIC_PLANE_DIR)/reports/final_summary.txt $(FABRIC_PLANE_DIR)/reports/final_balance.rpt

$(FABRIC_PLANE_DIR)/final.def $(FABRIC_PLANE_DIR)/final.gds $(FABRIC_PLANE_DIR)/final.v \
	$(FABRIC_PLANE_DIR)/final.png: $(FABRIC_PLANE_DIR)/final.odb ;

.PHONY: cts-fabric_plane route-fabric_plane eco-fabric_plane vt-fabric_plane final-fabric_plane signoff-fabric_plane
cts-fabric_plane: $(FABRIC_PLANE_DIR)/cts.odb
route-fabric_plane: $(FABRIC_PLANE_DIR)/route.odb
eco-fabric_plane: $(FABRIC_PLANE_DIR)/eco.odb
vt-fabric_plane: $(FABRIC_PLANE_DIR)/vt.odb
final-fabric_plane: $(FABRIC_PLANE_DIR)/final.odb

# A whole run takes most of the machine, and the top's levels check reads the tile's own run:
# start it alone, after the tile's
signoff-fabric_plane: $(FABRIC_PLANE_DIR)/final.odb $(PORT_TILE_VIEWS)/READY
	$(power_sources) --check
	$(SIGNOFF) run signoff/fabric_plane.toml $(SIGNOFF_FLAGS)

# The bump source lists of the top's sign-off configuration come from the floorplan's own
# output: write them again after an outline change, and check them before a sign-off run.
power_sources = python3 scripts/power_sources.py --floorplan $(FABRIC_PLANE_DIR)/power_sources.txt \
	--config signoff/fabric_plane.common.toml
$(FABRIC_PLANE_DIR)/power_sources.txt: $(FABRIC_PLANE_DIR)/floorplan.odb ;

.PHONY: power-sources-fabric_plane
power-sources-fabric_plane: $(FABRIC_PLANE_DIR)/power_sources.txt
	$(power_sources)

# Hand-off views: the abstract, and a timing view a corner from the flat netlist with
# every tile's parasitics, each in a session of its own. READY lists every hand-off file.
FABRIC_PLANE_VIEWS := $(FABRIC_PLANE_DIR)/views
FABRIC_PLANE_HANDOFF := $(FABRIC_PLANE_DIR)/final.gds $(FABRIC_PLANE_DIR)/final.v $(FABRIC_PLANE_DIR)/final.spef \
	$(PORT_TILE_DIR)/final.v $(PORT_TILE_DIR)/final.spef constraints/fabric_plane_func.sdc constraints/fabric_plane_shift.sdc

$(FABRIC_PLANE_DIR)/views.stamp: $(FABRIC_PLANE_DIR)/final.odb $(PORT_TILE_DIR)/final.odb $(FABRIC_PLANE_SDC) \
		flow/common/checks.tcl flow/fabric_plane/views.tcl FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(KIT_TYPICAL_LIBS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_VIEWS)/READY: $(FABRIC_PLANE_DIR)/views.stamp
	@mkdir -p $(@D)
	rm -f $@
	for corner in abstract slow typical fast; do \
		VIEW_CORNER=$$corner FABRIC_PLANE_TILE_NETLIST=$(PORT_TILE_DIR)/final.v \
		FABRIC_PLANE_TILE_SPEF=$(PORT_TILE_DIR)/final.spef \
		$(PNR_RUN) -log $(FABRIC_PLANE_VIEWS)/$$corner.log flow/fabric_plane/views.tcl > /dev/null \
			|| { tail -20 $(FABRIC_PLANE_VIEWS)/$$corner.log; exit 1; }; \
	done
	{ echo "Hand-off views of the fabric plane, from $(FABRIC_PLANE_DIR)/final.odb"; \
	  sha256sum $(addprefix $(FABRIC_PLANE_VIEWS)/,fabric_plane.lef fabric_plane_slow.lib \
	    fabric_plane_typical.lib fabric_plane_fast.lib) $(FABRIC_PLANE_HANDOFF); } > $@

.PHONY: views-fabric_plane
views-fabric_plane: $(FABRIC_PLANE_VIEWS)/READY
