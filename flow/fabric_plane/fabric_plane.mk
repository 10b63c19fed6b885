# ---------------------------------------------------------------- fabric plane (top)

FABRIC_PLANE_DIR := $(BUILD)/fabric_plane
FABRIC_PLANE_UNITS := fabric_plane switch_network switch_element expansion_element slot_timer \
                      bus_station ahb_slave reset_synchronizer clock_gate
FABRIC_PLANE_RTL ?= rtl/fabric_pkg.sv $(sort $(wildcard $(foreach unit,$(FABRIC_PLANE_UNITS),rtl/$(unit).sv) rtl/switch_*.sv))
FABRIC_PLANE_SDC := constraints/fabric_plane.sdc
FABRIC_PLANE_FLOW := $(wildcard flow/common/*.tcl) flow/fabric_plane/setup.tcl

# The tile's abstract, written by the tile flow from its placed database. Until it exists the
# top runs on a stand-in of the same outline and pin sides, made in the build folder.
PORT_TILE_LEF ?= $(PORT_TILE_DIR)/views/port_tile.lef
PORT_TILE_SLOW_LIB ?= $(PORT_TILE_DIR)/views/port_tile_slow.lib
FABRIC_PLANE_STANDIN := $(BUILD)/fabric_plane/standin
ifeq ($(wildcard $(PORT_TILE_LEF)),)
  FABRIC_PLANE_TILE_LEF := $(FABRIC_PLANE_STANDIN)/port_tile.lef
  FABRIC_PLANE_TILE_LIB := $(FABRIC_PLANE_STANDIN)/port_tile_ss.lib
else
  FABRIC_PLANE_TILE_LEF := $(PORT_TILE_LEF)
  FABRIC_PLANE_TILE_LIB := $(PORT_TILE_SLOW_LIB)
endif

# The reset synchronizer at the west edge is the top's only flop with an asynchronous clear
FABRIC_PLANE_DONT_USE := $(filter-out DFFASRHQN*,$(KIT_DONT_USE))

export FABRIC_PLANE_DIR FABRIC_PLANE_SDC FABRIC_PLANE_TILE_LEF FABRIC_PLANE_TILE_LIB FABRIC_PLANE_DONT_USE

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
		flow/fabric_plane/place.tcl FORCE
	$(call stamp,$(FLOW_THREADS))

$(FABRIC_PLANE_DIR)/place.odb: $(FABRIC_PLANE_DIR)/place.stamp
	$(PNR_RUN) -log $(FABRIC_PLANE_DIR)/place.log flow/fabric_plane/place.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_DIR)/place.log | head; exit 1; }
	@cat $(FABRIC_PLANE_DIR)/reports/place_summary.txt $(FABRIC_PLANE_DIR)/reports/place_paths.txt

.PHONY: synth-fabric_plane floorplan-fabric_plane place-fabric_plane
.PHONY: early-fabric_plane early-place-fabric_plane
synth-fabric_plane: $(FABRIC_PLANE_DIR)/synth/synth.v
floorplan-fabric_plane: $(FABRIC_PLANE_DIR)/floorplan.odb
place-fabric_plane: $(FABRIC_PLANE_DIR)/place.odb

# CI holds the top's constraints to the limits on its synthesized netlist; the placed DEF
# is checked the same way after each placement.
early-fabric_plane: $(FABRIC_PLANE_DIR)/synth/synth.v
	$(SIGNOFF) run signoff/fabric_plane.toml --early $<

early-place-fabric_plane: $(FABRIC_PLANE_DIR)/place.odb
	$(SIGNOFF) run signoff/fabric_plane.toml --early $(FABRIC_PLANE_DIR)/place.def
