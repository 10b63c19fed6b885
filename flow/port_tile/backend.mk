# ---------------------------------------------------------------- port tile: clock tree to sign-off

PORT_TILE_VIEWS := $(PORT_TILE_DIR)/views
KIT_TYPICAL_LIBS := $(call kit_libs,TT)
export KIT_TYPICAL_LIBS

$(PORT_TILE_DIR)/cts.stamp: $(PORT_TILE_DIR)/place.odb $(PORT_TILE_SDC) $(PORT_TILE_FLOW) \
		flow/port_tile/clock.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(PORT_TILE_DIR)/cts.odb: $(PORT_TILE_DIR)/cts.stamp
	$(PNR_RUN) -log $(PORT_TILE_DIR)/cts.log flow/port_tile/clock.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_DIR)/cts.log; exit 1; }
	@cat $(PORT_TILE_DIR)/reports/cts_summary.txt

$(PORT_TILE_DIR)/route.stamp: $(PORT_TILE_DIR)/cts.odb $(PORT_TILE_SDC) $(PORT_TILE_FLOW) \
		flow/port_tile/route.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(PORT_TILE_DIR)/route.odb: $(PORT_TILE_DIR)/route.stamp
	$(PNR_RUN) -log $(PORT_TILE_DIR)/route.log flow/port_tile/route.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_DIR)/route.log; exit 1; }
	@cat $(PORT_TILE_DIR)/reports/route_summary.txt

# The ECO stage repairs what extraction shows on the routed tile, and
# passes the database on unchanged when nothing fails.
$(PORT_TILE_DIR)/eco.stamp: $(PORT_TILE_DIR)/route.odb $(PORT_TILE_SDC) $(PORT_TILE_FLOW) \
		flow/port_tile/eco.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(PORT_TILE_DIR)/eco.odb: $(PORT_TILE_DIR)/eco.stamp
	$(PNR_RUN) -log $(PORT_TILE_DIR)/eco.log flow/port_tile/eco.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_DIR)/eco.log; exit 1; }
	@cat $(PORT_TILE_DIR)/reports/eco_corners.rpt

# Vt recovery: LVT cells with setup slack to spare become RVT, by master swaps
# alone, so no cell moves and no wire changes
$(PORT_TILE_DIR)/vt.stamp: $(PORT_TILE_DIR)/eco.odb $(PORT_TILE_SDC) $(PORT_TILE_FLOW) \
		flow/common/vt_recovery.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(PORT_TILE_DIR)/vt.odb: $(PORT_TILE_DIR)/vt.stamp
	VT_LEVEL=port_tile $(PNR_RUN) -log $(PORT_TILE_DIR)/vt.log flow/common/vt_recovery.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_DIR)/vt.log; exit 1; }
	@sed -n '1,31p' $(PORT_TILE_DIR)/reports/vt_recovery.rpt

$(PORT_TILE_DIR)/final.stamp: $(PORT_TILE_DIR)/vt.odb $(PORT_TILE_SDC) $(PORT_TILE_FLOW) \
		flow/port_tile/finish.tcl FORCE
	$(call stamp,$(FLOW_THREADS) $(KIT_FAST_LIBS))

$(PORT_TILE_DIR)/final.odb: $(PORT_TILE_DIR)/final.stamp
	$(PNR_RUN) -log $(PORT_TILE_DIR)/final.log flow/port_tile/finish.tcl > /dev/null \
		|| { tail -20 $(PORT_TILE_DIR)/final.log; exit 1; }
	@cat $(PORT_TILE_DIR)/reports/final_summary.txt

$(PORT_TILE_DIR)/final.def $(PORT_TILE_DIR)/final.gds $(PORT_TILE_DIR)/final.v: $(PORT_TILE_DIR)/final.odb ;

# Timing views, one corner in each session, so that no view takes another
# corner's delays
$(PORT_TILE_DIR)/views.stamp: $(PORT_TILE_DIR)/final.odb $(PORT_TILE_SDC) $(PORT_TILE_FLOW) \
		flow/port_tile/views.tcl FORCE
	$(call stamp,$(KIT_SLOW_LIBS) $(KIT_TYPICAL_LIBS) $(KIT_FAST_LIBS))

$(PORT_TILE_VIEWS)/READY: $(PORT_TILE_DIR)/views.stamp
	@mkdir -p $(@D)
	rm -f $@
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner $(PNR_RUN) -log $(PORT_TILE_VIEWS)/$$corner.log flow/port_tile/views.tcl > /dev/null \
			|| { tail -20 $(PORT_TILE_VIEWS)/$$corner.log; exit 1; }; \
	done
	{ echo "Views of the routed port tile, from $(PORT_TILE_DIR)/final.odb"; \
	  cd $(@D) && sha256sum port_tile.lef $(foreach corner,slow typical fast,port_tile_$(corner).lib port_tile_$(corner).insertion) \
	    ../final.gds; } > $@

.PHONY: cts-port_tile route-port_tile eco-port_tile vt-port_tile final-port_tile views-port_tile signoff-port_tile
cts-port_tile: $(PORT_TILE_DIR)/cts.odb
route-port_tile: $(PORT_TILE_DIR)/route.odb
eco-port_tile: $(PORT_TILE_DIR)/eco.odb
vt-port_tile: $(PORT_TILE_DIR)/vt.odb
final-port_tile: $(PORT_TILE_DIR)/final.odb
views-port_tile: $(PORT_TILE_VIEWS)/READY

# A whole run takes most of the machine: start no other job beside it
signoff-port_tile: $(PORT_TILE_DIR)/final.odb $(PORT_TILE_VIEWS)/READY
	$(SIGNOFF) run signoff/port_tile.toml $(SIGNOFF_FLAGS)
