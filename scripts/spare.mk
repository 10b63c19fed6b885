# ---------------------------------------------------------------- spare cells

CHECK_TILE_DIR ?= build/port_tile
CHECK_TOP_DIR ?= build/fabric_plane
PORT_TILE_SPARE_ISLANDS ?= 24
FABRIC_PLANE_SPARE_ISLANDS ?= 31
FABRIC_PLANE_EDGE_ISLANDS ?= 16
SPARE_CHECK_DIR = $(CHECKS_DIR)/spares
SPARE_LIST_DIR ?= $(HANDOFF_DIR)

# Reach at the top is held over the spine and west bands only. The north and
# south edge bands, where the port buffers sit, are reported per buffer group.
SPARE_TOP_AREAS := --area 0,67.5,930.096,97.74 --area 0,0,12.096,165.24
SPARE_TOP_EDGE_BANDS := --edge-band 0,3.24 --edge-band 162.0,165.24

# $(call spare_check_tile,DEF,NETLIST,OUT) and $(call spare_check_top,DEF,NETLIST,OUT)
spare_check = python3 scripts/spare_check.py --mix flow/common/spare_mix.csv
spare_check_tile = $(spare_check) --level port_tile --def $(1) --netlist $(2) --plan $(CHECK_TILE_DIR)/spare_plan.csv \
	--lef $(KIT_CELL_LEFS) $(SRAM_LEFS) --reach 25 --islands $(PORT_TILE_SPARE_ISLANDS) --out $(3)
spare_check_top = $(spare_check) --level fabric_plane --def $(1) --netlist $(2) --plan $(CHECK_TOP_DIR)/spare_plan.csv \
	--lef $(KIT_CELL_LEFS) $(CHECK_TILE_DIR)/views/port_tile.lef --reach 40 $(SPARE_TOP_AREAS) $(SPARE_TOP_EDGE_BANDS) \
	--islands $(FABRIC_PLANE_SPARE_ISLANDS) --edge-islands $(FABRIC_PLANE_EDGE_ISLANDS) --out $(3)

.PHONY: spare-check spare-lists

# Both levels run, so a failure in the tile still leaves the top's report
spare-check:
	@status=0; \
	$(call spare_check_tile,$(CHECK_TILE_DIR)/final.def,$(CHECK_TILE_DIR)/final.v,$(SPARE_CHECK_DIR)/port_tile.txt) \
		|| status=1; \
	$(call spare_check_top,$(CHECK_TOP_DIR)/final.def,$(CHECK_TOP_DIR)/final.v,$(SPARE_CHECK_DIR)/fabric_plane.txt) \
		|| status=1; \
	exit $$status

spare-lists:
	@test -n "$(SPARE_LIST_DIR)" || { echo "spare-lists: SPARE_LIST_DIR is not set"; exit 1; }
	python3 scripts/spare_list.py --level port_tile --def $(CHECK_TILE_DIR)/final.def \
		--plan $(CHECK_TILE_DIR)/spare_plan.csv --out $(SPARE_LIST_DIR)/port_tile/port_tile_spares.csv
	python3 scripts/spare_list.py --level fabric_plane --def $(CHECK_TOP_DIR)/final.def \
		--plan $(CHECK_TOP_DIR)/spare_plan.csv --out $(SPARE_LIST_DIR)/fabric_plane/fabric_plane_spares.csv
