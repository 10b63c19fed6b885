# ---------------------------------------------------------------- functional ECO
#
# The released RTL and flow stay frozen. The change is a patch (eco/rtl.patch,
# and eco/bench.patch where the bench changes) that is applied to a copy of the
# sources, and a script at each level that starts from that level's routed
# database. Release 1.1's port enable was made this way (runs/eco_1_1.rst); the
# sign-off configurations signoff/port_tile_eco.toml and fabric_plane_eco.toml
# are written for each ECO, with a [frozen] table against the released DEF.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_TREES := rtl tb model models tests
ECO_TREE_FILES := $(sort $(shell find $(ECO_TREES) -type f 2>/dev/null))

$(BUILD)/eco/src.stamp: $(ECO_PATCHES) $(ECO_TREE_FILES) FORCE
	$(call stamp,$(ECO_TREES))

$(ECO_SRC)/applied: $(BUILD)/eco/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

ECO_TILE_RTL = $(patsubst %,$(ECO_SRC)/%,$(PORT_TILE_RTL))
ECO_TOP_RTL = $(patsubst %,$(ECO_SRC)/%,$(FABRIC_PLANE_RTL))
ECO_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS)

# ---------------------------------------------------------------- port tile ECO

PORT_TILE_ECO_DIR := $(BUILD)/port_tile_eco

# The patched RTL goes through the release's synthesis rule unchanged, in a
# make of its own in which the tile's folder is the ECO's
$(PORT_TILE_ECO_DIR)/synth/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory $@ ECO_SYNTHESIS=1 PORT_TILE_DIR=$(PORT_TILE_ECO_DIR) PORT_TILE_RTL="$(ECO_TILE_RTL)"

# Where the patched synthesis differs from the release's, by equivalence
$(PORT_TILE_ECO_DIR)/points.stamp: $(PORT_TILE_DIR)/synth/synth.v $(PORT_TILE_ECO_DIR)/synth/synth.v tools/tools.mk \
		tools/equiv_points.py FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(SRAM_LIBS))

$(PORT_TILE_ECO_DIR)/points.txt: $(PORT_TILE_ECO_DIR)/points.stamp
	$(call equiv_points,port_tile,$(PORT_TILE_DIR)/synth/synth.v,$(PORT_TILE_ECO_DIR)/synth/synth.v,$(abspath $(PORT_TILE_ECO_DIR))/points,$(KIT_SLOW_LIBS) $(SRAM_LIBS),$@)
	cat $@

$(PORT_TILE_ECO_DIR)/patch.tcl: $(PORT_TILE_ECO_DIR)/points.txt $(PORT_TILE_ECO_DIR)/synth/synth.v \
		$(PORT_TILE_DIR)/final.v eco/derive_patch.py
	python3 eco/derive_patch.py --netlist $(PORT_TILE_ECO_DIR)/synth/synth.v --released $(PORT_TILE_DIR)/final.v \
		--points $(PORT_TILE_ECO_DIR)/points.txt --lef $(ECO_LEFS) --out $@

# The layout ECO. The GDS header takes the commit's date, so that a rebuild of
# one commit gives the same stream.
$(PORT_TILE_ECO_DIR)/final.stamp: $(PORT_TILE_DIR)/final.odb $(PORT_TILE_DIR)/final.spef $(PORT_TILE_ECO_DIR)/patch.tcl \
		eco/port_tile.tcl eco/apply_patch.tcl $(PORT_TILE_SDC) $(PORT_TILE_FLOW) flow/port_tile/scan.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(PORT_TILE_ECO_DIR)/final.odb: $(PORT_TILE_ECO_DIR)/final.stamp
	ECO_DIR=$(PORT_TILE_ECO_DIR) ECO_PATCH=$(PORT_TILE_ECO_DIR)/patch.tcl \
		$(PNR_RUN) -log $(PORT_TILE_ECO_DIR)/eco.log eco/port_tile.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_ECO_DIR)/eco.log; exit 1; }
	python3 scripts/gds_timestamps.py --epoch $(SOURCE_DATE_EPOCH) $(PORT_TILE_ECO_DIR)/final.gds
	@sed -n '1,8p' $(PORT_TILE_ECO_DIR)/reports/eco.rpt

$(PORT_TILE_ECO_DIR)/final.def $(PORT_TILE_ECO_DIR)/final.v $(PORT_TILE_ECO_DIR)/final.spef \
	$(PORT_TILE_ECO_DIR)/final.gds: $(PORT_TILE_ECO_DIR)/final.odb ;

.PHONY: synth-port_tile_eco eco-port_tile_eco
synth-port_tile_eco: $(PORT_TILE_ECO_DIR)/synth/synth.v
eco-port_tile_eco: $(PORT_TILE_ECO_DIR)/final.odb

# Views, one corner in each session, as for the release. The abstract must
# equal the release's, so that the top keeps its tile placements.
PORT_TILE_ECO_VIEWS := $(PORT_TILE_ECO_DIR)/views

$(PORT_TILE_ECO_DIR)/views.stamp: $(PORT_TILE_ECO_DIR)/final.odb flow/port_tile/views.tcl eco/port_tile_views.tcl \
		$(PORT_TILE_SDC) $(PORT_TILE_FLOW) FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(KIT_TYPICAL_LIBS) $(KIT_FAST_LIBS))

$(PORT_TILE_ECO_VIEWS)/READY: $(PORT_TILE_ECO_DIR)/views.stamp $(PORT_TILE_VIEWS)/READY
	@mkdir -p $(@D)
	rm -f $@
	for corner in slow typical fast; do \
		ECO_DIR=$(PORT_TILE_ECO_DIR) VIEW_CORNER=$$corner \
		$(PNR_RUN) -log $(PORT_TILE_ECO_VIEWS)/$$corner.log eco/port_tile_views.tcl > /dev/null \
			|| { tail -20 $(PORT_TILE_ECO_VIEWS)/$$corner.log; exit 1; }; \
	done
	diff $(PORT_TILE_VIEWS)/port_tile.lef $(PORT_TILE_ECO_VIEWS)/port_tile.lef > $(PORT_TILE_ECO_VIEWS)/lef_against_release.diff \
		|| { echo "the ECO's abstract differs from the release's:"; head -20 $(PORT_TILE_ECO_VIEWS)/lef_against_release.diff; exit 1; }
	@echo "the ECO's abstract equals the release's: $$(sha256sum < $(PORT_TILE_ECO_VIEWS)/port_tile.lef | cut -c1-16)"
	{ echo "Views of the port tile after the ECO, from $(PORT_TILE_ECO_DIR)/final.odb"; \
	  cd $(@D) && sha256sum port_tile.lef port_tile_slow.lib port_tile_typical.lib port_tile_fast.lib ../final.gds; } > $@

.PHONY: views-port_tile_eco
views-port_tile_eco: $(PORT_TILE_ECO_VIEWS)/READY

# ---------------------------------------------------------------- fabric plane ECO

FABRIC_PLANE_ECO_DIR := $(BUILD)/fabric_plane_eco
ECO_TILE_SLOW_LIB := $(PORT_TILE_ECO_VIEWS)/port_tile_slow.lib
ECO_TILE_FAST_LIB := $(PORT_TILE_ECO_VIEWS)/port_tile_fast.lib
ECO_TILE_LIBS := $(KIT_SLOW_LIBS) $(SRAM_LIBS) $(FABRIC_PLANE_TILE_LIB)

$(ECO_TILE_SLOW_LIB) $(ECO_TILE_FAST_LIB) $(PORT_TILE_ECO_VIEWS)/port_tile.lef: $(PORT_TILE_ECO_VIEWS)/READY ;

# The tiles stay boxes of the release's view here: their pins have not changed
$(FABRIC_PLANE_ECO_DIR)/synth/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory $@ ECO_SYNTHESIS=1 FABRIC_PLANE_DIR=$(FABRIC_PLANE_ECO_DIR) \
		FABRIC_PLANE_RTL="$(ECO_TOP_RTL)"

$(FABRIC_PLANE_ECO_DIR)/points.stamp: $(FABRIC_PLANE_DIR)/synth/synth.v $(FABRIC_PLANE_ECO_DIR)/synth/synth.v \
		tools/tools.mk tools/equiv_points.py FORCE
	$(call stamp,$(ECO_TILE_LIBS))

$(FABRIC_PLANE_ECO_DIR)/points.txt: $(FABRIC_PLANE_ECO_DIR)/points.stamp
	$(call equiv_points,fabric_plane,$(FABRIC_PLANE_DIR)/synth/synth.v,$(FABRIC_PLANE_ECO_DIR)/synth/synth.v,$(abspath $(FABRIC_PLANE_ECO_DIR))/points,$(ECO_TILE_LIBS),$@)
	cat $@

$(FABRIC_PLANE_ECO_DIR)/patch.tcl: $(FABRIC_PLANE_ECO_DIR)/points.txt $(FABRIC_PLANE_ECO_DIR)/synth/synth.v \
		$(FABRIC_PLANE_DIR)/final.v eco/derive_patch.py
	python3 eco/derive_patch.py --netlist $(FABRIC_PLANE_ECO_DIR)/synth/synth.v --released $(FABRIC_PLANE_DIR)/final.v \
		--points $(FABRIC_PLANE_ECO_DIR)/points.txt --lef $(ECO_LEFS) $(PORT_TILE_ECO_VIEWS)/port_tile.lef --out $@

# The layout ECO, on the tile's views and layout after its own ECO
$(FABRIC_PLANE_ECO_DIR)/final.stamp: $(FABRIC_PLANE_DIR)/final.odb $(FABRIC_PLANE_DIR)/final.spef \
		$(FABRIC_PLANE_ECO_DIR)/patch.tcl $(PORT_TILE_ECO_VIEWS)/READY $(PORT_TILE_ECO_DIR)/final.gds \
		eco/fabric_plane.tcl eco/apply_patch.tcl $(FABRIC_PLANE_BACKEND) flow/fabric_plane/scan.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_ECO_DIR)/final.odb: $(FABRIC_PLANE_ECO_DIR)/final.stamp
	ECO_DIR=$(FABRIC_PLANE_ECO_DIR) ECO_PATCH=$(FABRIC_PLANE_ECO_DIR)/patch.tcl \
	ECO_TILE_SLOW_LIB=$(ECO_TILE_SLOW_LIB) ECO_TILE_FAST_LIB=$(ECO_TILE_FAST_LIB) \
	ECO_TILE_GDS=$(PORT_TILE_ECO_DIR)/final.gds \
		$(PNR_RUN) -log $(FABRIC_PLANE_ECO_DIR)/eco.log eco/fabric_plane.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(FABRIC_PLANE_ECO_DIR)/eco.log | head; exit 1; }
	python3 scripts/gds_timestamps.py --epoch $(SOURCE_DATE_EPOCH) $(FABRIC_PLANE_ECO_DIR)/final.gds
	@sed -n '1,8p' $(FABRIC_PLANE_ECO_DIR)/reports/eco.rpt

$(FABRIC_PLANE_ECO_DIR)/final.def $(FABRIC_PLANE_ECO_DIR)/final.v $(FABRIC_PLANE_ECO_DIR)/final.spef \
	$(FABRIC_PLANE_ECO_DIR)/final.gds: $(FABRIC_PLANE_ECO_DIR)/final.odb ;

.PHONY: synth-fabric_plane_eco eco-fabric_plane_eco
synth-fabric_plane_eco: $(FABRIC_PLANE_ECO_DIR)/synth/synth.v
eco-fabric_plane_eco: $(FABRIC_PLANE_ECO_DIR)/final.odb

# Hand-off views of the top after the ECO, by the release's view script
FABRIC_PLANE_ECO_VIEWS := $(FABRIC_PLANE_ECO_DIR)/views

$(FABRIC_PLANE_ECO_DIR)/views.stamp: $(FABRIC_PLANE_ECO_DIR)/final.odb $(PORT_TILE_ECO_DIR)/final.odb $(FABRIC_PLANE_SDC) \
		flow/common/checks.tcl flow/fabric_plane/views.tcl FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(KIT_TYPICAL_LIBS) $(KIT_FAST_LIBS))

$(FABRIC_PLANE_ECO_VIEWS)/READY: $(FABRIC_PLANE_ECO_DIR)/views.stamp
	@mkdir -p $(@D)
	rm -f $@
	for corner in abstract slow typical fast; do \
		VIEW_CORNER=$$corner FABRIC_PLANE_DIR=$(FABRIC_PLANE_ECO_DIR) \
		FABRIC_PLANE_TILE_NETLIST=$(PORT_TILE_ECO_DIR)/final.v FABRIC_PLANE_TILE_SPEF=$(PORT_TILE_ECO_DIR)/final.spef \
		$(PNR_RUN) -log $(FABRIC_PLANE_ECO_VIEWS)/$$corner.log flow/fabric_plane/views.tcl > /dev/null \
			|| { tail -20 $(FABRIC_PLANE_ECO_VIEWS)/$$corner.log; exit 1; }; \
	done
	{ echo "Hand-off views of the fabric plane after the ECO, from $(FABRIC_PLANE_ECO_DIR)/final.odb"; \
	  sha256sum $(addprefix $(FABRIC_PLANE_ECO_VIEWS)/,fabric_plane.lef fabric_plane_slow.lib \
	    fabric_plane_typical.lib fabric_plane_fast.lib) $(FABRIC_PLANE_ECO_DIR)/final.gds $(FABRIC_PLANE_ECO_DIR)/final.v \
	    $(FABRIC_PLANE_ECO_DIR)/final.spef $(PORT_TILE_ECO_DIR)/final.v $(PORT_TILE_ECO_DIR)/final.spef; } > $@

.PHONY: views-fabric_plane_eco
views-fabric_plane_eco: $(FABRIC_PLANE_ECO_VIEWS)/READY

# ---------------------------------------------------------------- sign-off of the ECO

# A whole run takes most of the machine: start it alone, the tile's before the top's
.PHONY: signoff-port_tile_eco signoff-fabric_plane_eco
signoff-port_tile_eco: $(PORT_TILE_ECO_DIR)/final.odb $(PORT_TILE_ECO_VIEWS)/READY
	$(SIGNOFF) run signoff/port_tile_eco.toml $(SIGNOFF_FLAGS)

signoff-fabric_plane_eco: $(FABRIC_PLANE_ECO_DIR)/final.odb $(FABRIC_PLANE_ECO_VIEWS)/READY
	$(power_sources) --check
	$(SIGNOFF) run signoff/fabric_plane_eco.toml $(SIGNOFF_FLAGS)
