# ---------------------------------------------------------------- hand-off constraints

HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# One SDC for each mode and corner: $(call handoff_sdcs,LEVEL)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

# Dates written into the hand-off come from the commit, so that a rebuild gives
# the same bytes. Without git the newest committed input stands in, whose file
# time in an archive of the commit is the commit's own.
HANDOFF_DATE_INPUTS := $(wildcard constraints/*.sdc) scripts/handoff_sdc.tcl scripts/handoff.mk
ifndef SOURCE_DATE_EPOCH
SOURCE_DATE_EPOCH := $(shell git log -1 --format=%ct HEAD 2>/dev/null)
endif
ifeq ($(SOURCE_DATE_EPOCH),)
SOURCE_DATE_EPOCH := $(shell stat -c %Y $(HANDOFF_DATE_INPUTS) | sort -n | tail -1)
endif

handoff_libs_slow = $(KIT_SLOW_LIBS) $(SRAM_LIBS)
handoff_libs_typical = $(call kit_libs,TT) $(SRAM_LIBS)
handoff_libs_fast = $(KIT_FAST_LIBS) $(SRAM_LIBS)

# What each level reads, copied first because the layouts may be rebuilt meanwhile.
# A layout step updates its stamp before it writes, so an input older than the
# stamp beside it is being rebuilt. (An ECO writes its SPEF before its netlist,
# so a test of SPEF against netlist does not serve.)
HANDOFF_TILE_DIR ?= build/port_tile
HANDOFF_TOP_DIR ?= build/fabric_plane
HANDOFF_INPUTS_port_tile := $(HANDOFF_TILE_DIR)/final.v $(HANDOFF_TILE_DIR)/final.spef
HANDOFF_INPUTS_fabric_plane := $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_TOP_DIR)/final.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DIR)/views/port_tile_$(corner).lib) \
	$(HANDOFF_TILE_DIR)/views/port_tile.lef
HANDOFF_LEFS_port_tile = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS)
HANDOFF_LEFS_fabric_plane = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(HANDOFF_DIR)/fabric_plane/inputs/port_tile.lef
HANDOFF_TILE_LIB_fabric_plane = $(HANDOFF_DIR)/fabric_plane/inputs/port_tile_$(1).lib

# $(call handoff_env,LEVEL,OUT[,INPUTS])
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_INPUTS=$(or $(3),$(HANDOFF_DIR)/$(1)/inputs) HANDOFF_OUT=$(2) SOURCE_DATE_EPOCH=$(SOURCE_DATE_EPOCH) \
	HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(handoff_libs_$(corner)) $(call HANDOFF_TILE_LIB_$(1),$(corner))")

# Generator step: $(call handoff_generate,LEVEL,STEP,CORNER)
handoff_generate = $(call handoff_env,$(1),$(HANDOFF_DIR)/$(1)) HANDOFF_STEP=$(2) HANDOFF_CORNER=$(3) \
	$(call check_timing_run,$(HANDOFF_DIR)/$(1)/generate_$(2)$(if $(3),_$(3)).log,scripts/handoff_sdc.tcl) \
	> $(HANDOFF_DIR)/$(1)/generate_$(2)$(if $(3),_$(3)).out 2>&1 \
	|| { grep -h 'Error' $(HANDOFF_DIR)/$(1)/generate_$(2)$(if $(3),_$(3)).out || tail -5 $(HANDOFF_DIR)/$(1)/generate_$(2)$(if $(3),_$(3)).out; exit 1; }

# Check of one corner: $(call handoff_check,LEVEL,CORNER,SDC_FOLDER,OUT[,INPUTS])
handoff_check = mkdir -p $(4) && $(call handoff_env,$(1),$(4),$(5)) HANDOFF_CORNER=$(2) HANDOFF_SDC_DIR=$(3) \
	$(call check_timing_run,$(4)/session.log,scripts/handoff_check.tcl) > $(4)/session.out 2>&1 \
	|| { grep -h 'HANDOFF FAIL' $(4)/session.out || tail -5 $(4)/session.out; exit 1; }

# Runs a shell function once for each corner, two sessions at a time
define handoff_by_corner
	failed=0; running=0; \
	for corner in $(HANDOFF_CORNERS); do \
		if [ $$running -ge 2 ]; then wait -n || failed=1; running=$$((running - 1)); fi; \
		$(1) $$corner & running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || failed=1; running=$$((running - 1)); done
endef

HANDOFF_LEVELS := port_tile fabric_plane

.PHONY: $(HANDOFF_LEVELS:%=handoff-sdc-%) handoff-sdc-faults

$(HANDOFF_LEVELS:%=handoff-sdc-%): handoff-sdc-%:
	@folder=$(HANDOFF_DIR)/$*; \
	rm -rf $$folder; mkdir -p $$folder/inputs $$folder/check; \
	for file in $(HANDOFF_INPUTS_$*); do \
		cp -p $$file $$folder/inputs/ || exit 1; \
		[ "$$(stat -c '%Y %s' $$file)" = "$$(stat -c '%Y %s' $$folder/inputs/$$(basename $$file))" ] \
			|| { echo "$$file changed while it was copied; run again once the layout is rebuilt"; exit 1; }; \
	done; \
	for file in $(HANDOFF_INPUTS_$*); do \
		stamp=$$(dirname $$file)/final.stamp; \
		[ ! -e $$stamp ] || [ ! $$file -ot $$stamp ] \
			|| { echo "$$file is older than $$stamp, so the layout is being rebuilt; run again later"; exit 1; }; \
	done; \
	( cd $$folder/inputs && for file in *; do \
		printf '%s  %s  %s\n' "$$(date -u -r $$file '+%Y-%m-%d %H:%M')" "$$(sha256sum < $$file | cut -c1-16)" $$file; \
	  done ) > $$folder/manifest.txt; \
	resolve() { $(call handoff_generate,$*,resolve,$$1); }; \
	$(call handoff_by_corner,resolve); \
	[ $$failed -eq 0 ] || exit 1; \
	$(call handoff_generate,$*,write,); \
	grep -h '^source date\|^wrote' $$folder/generate_write.out; \
	cat $$folder/$*_resolved.txt; \
	check() { $(call handoff_check,$*,$$1,$$folder,$$folder/check/$$1); }; \
	$(call handoff_by_corner,check); \
	for corner in $(HANDOFF_CORNERS); do \
		cat $$folder/check/$$corner/summary.txt 2>/dev/null || echo "corner $$corner: no summary"; \
	done > $$folder/check/summary.txt; \
	cat $$folder/check/summary.txt; \
	for corner in $(HANDOFF_CORNERS); do grep -q '^PASS' $$folder/check/$$corner/summary.txt || failed=1; done; \
	exit $$failed

# Each bad hand-off must fail the check, on the fault and not on something else
HANDOFF_FAULTS_DIR := $(HANDOFF_DIR)/port_tile/faults

handoff-sdc-faults:
	@test -s $(HANDOFF_DIR)/port_tile/port_tile_func_slow.sdc || { echo "make handoff-sdc-port_tile first"; exit 1; }
	@rm -rf $(HANDOFF_FAULTS_DIR); mkdir -p $(HANDOFF_FAULTS_DIR); caught=0; missed=0; \
	expect_failure() { \
		name=$$1; sign=$$2; folder=$(HANDOFF_FAULTS_DIR)/$$name; mkdir -p $$folder; \
		for mode in $(HANDOFF_MODES); do \
			sed -f tests/cases/$$name.sed $(HANDOFF_DIR)/port_tile/port_tile_$${mode}_slow.sdc > $$folder/port_tile_$${mode}_slow.sdc; \
		done; \
		if cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/port_tile/port_tile_$(mode)_slow.sdc) \
			| cmp -s - <(cat $(foreach mode,$(HANDOFF_MODES),$$folder/port_tile_$(mode)_slow.sdc)); then \
			missed=$$((missed + 1)); echo "$$name: the sed script changes nothing"; \
		elif ( $(call handoff_check,port_tile,slow,$$folder,$$folder/slow) ) > $$folder/check.log 2>&1; then \
			missed=$$((missed + 1)); echo "$$name: the check passed on a bad input"; \
		elif ! grep -m1 -E "$$sign" $$folder/check.log > $$folder/sign.txt; then \
			missed=$$((missed + 1)); echo "$$name: the check failed, but not on the fault, see $$folder/check.log"; \
		else \
			caught=$$((caught + 1)); echo "$$name: fails as it should: $$(cat $$folder/sign.txt)"; \
		fi; \
	}; \
	expect_failure handoff_port_delay 'disagree by more than'; \
	expect_failure handoff_source 'sources a file'; \
	expect_failure handoff_corner_variable 'uses the variable handoff_corner'; \
	folder=$(HANDOFF_FAULTS_DIR)/handoff_spef_cut; mkdir -p $$folder/inputs; \
	cp $(HANDOFF_DIR)/port_tile/inputs/final.v $$folder/inputs/; \
	if ! awk -f tests/cases/handoff_spef_cut.awk $(HANDOFF_DIR)/port_tile/inputs/final.spef > $$folder/inputs/final.spef; then \
		missed=$$((missed + 1)); echo "handoff_spef_cut: the SPEF could not be cut"; \
	elif ( $(call handoff_check,port_tile,slow,$(HANDOFF_DIR)/port_tile,$$folder/slow,$$folder/inputs) ) > $$folder/check.log 2>&1; then \
		missed=$$((missed + 1)); echo "handoff_spef_cut: the check passed on a bad input"; \
	elif ! grep -m1 -E 'drivers with loads and without parasitics' $$folder/check.log > $$folder/sign.txt; then \
		missed=$$((missed + 1)); echo "handoff_spef_cut: the check failed, but not on the fault, see $$folder/check.log"; \
	else \
		caught=$$((caught + 1)); echo "handoff_spef_cut: fails as it should: $$(cat $$folder/sign.txt)"; \
	fi; \
	echo "$$caught faults caught, $$missed missed"; \
	test $$missed -eq 0

# The GDS date rewrite must refuse a file that is not a whole GDSII stream, and leave it as it was
HANDOFF_GDS_FAULTS := gds_not_stream gds_cut_short

.PHONY: handoff-gds-faults
handoff-gds-faults:
	@folder=$(HANDOFF_DIR)/gds_faults; rm -rf $$folder; mkdir -p $$folder; caught=0; missed=0; \
	for name in $(HANDOFF_GDS_FAULTS); do \
		cp tests/cases/$$name.gds $$folder/; \
		if python3 scripts/gds_timestamps.py --epoch $(SOURCE_DATE_EPOCH) $$folder/$$name.gds > $$folder/$$name.log 2>&1; then \
			missed=$$((missed + 1)); echo "$$name: the rewrite took a bad stream"; \
		elif ! grep -q 'is not a GDSII stream' $$folder/$$name.log; then \
			missed=$$((missed + 1)); echo "$$name: the rewrite failed, but not on the stream, see $$folder/$$name.log"; \
		elif ! cmp -s tests/cases/$$name.gds $$folder/$$name.gds; then \
			missed=$$((missed + 1)); echo "$$name: refused, but the file was changed"; \
		else \
			caught=$$((caught + 1)); echo "$$name: fails as it should: $$(cat $$folder/$$name.log)"; \
		fi; \
	done; \
	echo "$$caught faults caught, $$missed missed"; \
	test $$missed -eq 0
