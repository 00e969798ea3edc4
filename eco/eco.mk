ECO_DESIGN := alavus_xbar
ECO_BUILD := build/alavus_xbar_eco
ECO_SRC := $(ECO_BUILD)/src
STAMP ?= sh flow/scripts/stamp.sh

ECO_BASE_RTL := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
ECO_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) design.json eco/rtl.patch eco/tb.patch

ECO_THREADS ?= 8
ECO_BASE := build/$(ECO_DESIGN)
ECO_SDC := constraints/$(ECO_DESIGN)_eco/func.sdc
ECO_SDC_FILES := $(ECO_SDC) $(filter-out $(ECO_SDC),$(wildcard constraints/$(ECO_DESIGN)_eco/*.sdc))
ECO_PARTITION_VIEWS := build/lane_quad/views/lane_quad.lef \
  $(foreach corner,slow typical fast,build/lane_quad/views/lane_quad_$(corner).lib)
ECO_LOAD := flow/scripts/load.tcl flow/settings/platform.tcl flow/settings/$(ECO_DESIGN).tcl
ECO_VIEWS := $(ECO_BUILD)/views/$(ECO_DESIGN).lef \
  $(foreach corner,slow typical fast,$(ECO_BUILD)/views/$(ECO_DESIGN)_$(corner).lib)
ECO_HANDOFF := build/handoff/$(ECO_DESIGN)_eco

.PHONY: eco-sources eco-synth eco-route eco-final eco-views eco-handoff eco-all eco-frozen-check eco-frozen-bad-input
.DELETE_ON_ERROR:

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-route: $(ECO_BUILD)/7_eco.odb
eco-final: $(ECO_BUILD)/8_final.odb
eco-views: $(ECO_VIEWS)
eco-all: eco-synth eco-final eco-views

# PATCHED SOURCES
# The base's RTL, bench and model stay as they are, and the ECO revision is
# built from a patched copy. The copy is made again when a source, a patch or
# this rule changes.
$(ECO_BUILD)/stamps/eco_sources: $(ECO_INPUTS) FORCE
	@$(STAMP) $@ "PATCHED SOURCES" eco/eco.mk $(ECO_INPUTS)

# design.json names its files from the project's root, so the copy's paths are
# pointed at the patched files and the ECO constraints.
$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/eco_sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < eco/tb.patch
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' \
	  -e 's#"constraints/$(ECO_DESIGN)/#"constraints/$(ECO_DESIGN)_eco/#' $@

# SYNTHESIS
# The patched top goes through the flow's own script and settings.
$(ECO_BUILD)/stamps/eco_synth: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ SYNTHESIS flow/settings/$(ECO_DESIGN).tcl $(ECO_RTL_FILES) flow/scripts/synth.tcl \
	  flow/settings/platform.tcl

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/eco_synth
	@mkdir -p $(ECO_BUILD)/logs
	@start=$$(date +%s); \
	echo "yosys flow/scripts/synth.tcl > $(ECO_BUILD)/logs/1_synth.log"; \
	DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  yosys -c flow/scripts/synth.tcl -l $(ECO_BUILD)/logs/1_synth.log > /dev/null \
	  || { tail -n 20 $(ECO_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(($$(date +%s) - start)) s" > $(ECO_BUILD)/logs/1_synth.runtime

# PHYSICAL ECO
# The revision edits the closed base's final database with the base's
# extracted parasitics: pins, stage cells, scan joins, repairs and an
# incremental route. The base level is built first, by the main Makefile.
$(ECO_BASE)/8_final.odb $(ECO_BASE)/final.spef &: FORCE
	$(MAKE) --no-print-directory -f Makefile final DESIGN=$(ECO_DESIGN) SDC=constraints/$(ECO_DESIGN)/func.sdc

# The base's build also finishes the partition, whose layout the stream reads.
build/lane_quad/final.gds: $(ECO_BASE)/8_final.odb ;

# FROZEN PARTITION
# The ECO reads the partition's abstract, timing views and GDS from the base
# build. Each must be, byte for byte, the file that the base top was built
# with, whose hash the base's floorplan stamp (views) or finishing stamp (GDS)
# holds: any difference, or a hash missing there, stops the build before the
# ECO.
ECO_FROZEN_FILES := $(ECO_PARTITION_VIEWS) build/lane_quad/final.gds
define eco_frozen_check
	@for file in $(ECO_FROZEN_FILES); do \
	  cat $(1) | grep -q "  $$file$$" || { echo "$(1) hold no hash of $$file"; exit 1; }; \
	done; \
	cat $(1) | grep -E "  ($(subst $(space),|,$(ECO_FROZEN_FILES)))$$" | sha256sum -c --quiet \
	  || { echo "the partition's files differ from those that the base top was built with"; exit 1; }
endef
space := $(subst ,, )

# The check must fail on a copy of the stamps with one hash changed.
eco-frozen-bad-input: $(ECO_BASE)/stamps/floorplan $(ECO_BASE)/stamps/final
	@mkdir -p $(ECO_BUILD)/bad_input
	awk '$$2 == "build/lane_quad/final.gds" { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); \
	  print $$1 "  " $$2; next } { print }' $(ECO_BASE)/stamps/final > $(ECO_BUILD)/bad_input/final
	cmp -s $(ECO_BASE)/stamps/final $(ECO_BUILD)/bad_input/final && { echo "no hash was changed"; exit 1; } || true
	@out=$$($(MAKE) --no-print-directory -f eco/eco.mk eco-frozen-check \
	    ECO_FROZEN_STAMPS="$(ECO_BASE)/stamps/floorplan $(ECO_BUILD)/bad_input/final" 2>&1) \
	  && { echo "the frozen partition check passed a changed hash"; exit 1; }; \
	echo "$$out" | grep -q "build/lane_quad/final.gds: FAILED" \
	  || { echo "the frozen partition check failed for another reason:"; echo "$$out"; exit 1; }; \
	echo "the frozen partition check failed on the changed hash of build/lane_quad/final.gds, as it must"

ECO_FROZEN_STAMPS ?= $(ECO_BASE)/stamps/floorplan $(ECO_BASE)/stamps/final
eco-frozen-check:
	$(call eco_frozen_check,$(ECO_FROZEN_STAMPS))

$(ECO_BUILD)/stamps/eco_route: $(ECO_BASE)/8_final.odb $(ECO_BASE)/final.spef FORCE
	$(call eco_frozen_check,$(ECO_FROZEN_STAMPS))
	@$(STAMP) $@ "BASE,PINS,STAGE CELLS,CLOCK LEAVES,GLOBAL ROUTE,REPAIR,CELL COUNT" flow/settings/$(ECO_DESIGN)_eco.tcl \
	  $(ECO_BASE)/8_final.odb $(ECO_BASE)/final.spef $(ECO_PARTITION_VIEWS) \
	  $(ECO_SDC_FILES) $(ECO_LOAD) flow/settings/$(ECO_DESIGN)_eco.tcl flow/scripts/eco_revision.tcl \
	  flow/scripts/eco_revision_procs.tcl flow/scripts/supply_check.tcl

# One openroad run with the ECO's build folder, constraints and the
# partition's final views.
define eco_openroad
	@mkdir -p $(ECO_BUILD)/logs
	@start=$$(date +%s); \
	echo "openroad $(2) > $(ECO_BUILD)/logs/$(1).log"; \
	DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD) SDC=$(ECO_SDC) PARTITION_VIEW_DIR=build/lane_quad/views \
	  THREADS=$(ECO_THREADS) $(3) openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_BUILD)/logs/$(1).log $(2) \
	  > $(ECO_BUILD)/logs/$(1).out 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/$(1).out; exit 1; }; \
	echo "$(1) $$(($$(date +%s) - start)) s at $(ECO_THREADS) threads" > $(ECO_BUILD)/logs/$(1).runtime
endef

$(ECO_BUILD)/7_eco_route.odb $(ECO_BUILD)/7_eco_route.spef $(ECO_BUILD)/7_eco_state.tcl &: $(ECO_BUILD)/stamps/eco_route
	$(call eco_openroad,7_eco_route,flow/scripts/eco_revision.tcl)

# ROUNDS ON THE EXTRACTED WIRES
$(ECO_BUILD)/stamps/eco_extracted: $(ECO_BUILD)/7_eco_route.odb $(ECO_BUILD)/7_eco_route.spef \
  $(ECO_BUILD)/7_eco_state.tcl FORCE
	@$(STAMP) $@ "BASE,PINS,STAGE CELLS,CLOCK LEAVES,GLOBAL ROUTE,REPAIR,CELL COUNT" flow/settings/$(ECO_DESIGN)_eco.tcl $(ECO_BUILD)/7_eco_route.odb \
	  $(ECO_BUILD)/7_eco_route.spef $(ECO_BUILD)/7_eco_state.tcl $(ECO_PARTITION_VIEWS) $(ECO_SDC_FILES) $(ECO_LOAD) \
	  flow/settings/$(ECO_DESIGN)_eco.tcl flow/scripts/eco_revision_extracted.tcl flow/scripts/eco_revision_procs.tcl \
	  flow/scripts/supply_check.tcl

# Rounds run until one finds nothing to repair, and then writes no database,
# or until ECO_ROUNDS have run. A round whose detailed route stops at a pin
# without access leaves a marker and runs once again in a new session, with
# ECO_FULL_ROUTE=1, routing every wire. The last database written is the route's
# result. Each round's log, output and run time go to files of its own.
ECO_ROUNDS ?= 4
$(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.spef &: $(ECO_BUILD)/stamps/eco_extracted
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(ECO_BUILD)/7_eco_round*
	@input=7_eco_route; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  start=$$(date +%s); \
	  echo "openroad flow/scripts/eco_revision_extracted.tcl > $(ECO_BUILD)/logs/7_eco_round$$round.log"; \
	  DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD) SDC=$(ECO_SDC) PARTITION_VIEW_DIR=build/lane_quad/views \
	    THREADS=$(ECO_THREADS) ECO_ROUND=$$round openroad -exit -no_init -threads $(ECO_THREADS) \
	    -log $(ECO_BUILD)/logs/7_eco_round$$round.log flow/scripts/eco_revision_extracted.tcl \
	    > $(ECO_BUILD)/logs/7_eco_round$$round.out 2>&1 || { \
	    test -f $(ECO_BUILD)/7_eco_round$${round}_full_route || { tail -n 20 $(ECO_BUILD)/logs/7_eco_round$$round.out; exit 1; }; \
	    echo "openroad flow/scripts/eco_revision_extracted.tcl > $(ECO_BUILD)/logs/7_eco_round$${round}_full_route.log"; \
	    DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD) SDC=$(ECO_SDC) PARTITION_VIEW_DIR=build/lane_quad/views \
	      THREADS=$(ECO_THREADS) ECO_ROUND=$$round ECO_FULL_ROUTE=1 openroad -exit -no_init -threads $(ECO_THREADS) \
	      -log $(ECO_BUILD)/logs/7_eco_round$${round}_full_route.log flow/scripts/eco_revision_extracted.tcl \
	      > $(ECO_BUILD)/logs/7_eco_round$${round}_full_route.out 2>&1 \
	      || { tail -n 20 $(ECO_BUILD)/logs/7_eco_round$${round}_full_route.out; exit 1; }; }; \
	  echo "7_eco_round$$round $$(($$(date +%s) - start)) s at $(ECO_THREADS) threads" \
	    > $(ECO_BUILD)/logs/7_eco_round$$round.runtime; \
	  test -f $(ECO_BUILD)/7_eco_round$$round.odb || break; \
	  input=7_eco_round$$round; \
	done; \
	echo "7_eco.odb is $$input.odb"; \
	cp $(ECO_BUILD)/$$input.odb $(ECO_BUILD)/7_eco.odb; \
	cp $(ECO_BUILD)/$$input.spef $(ECO_BUILD)/7_eco.spef

# FINISHING
# The base's final stage: fill, netlist, GDS and parasitics.
$(ECO_BUILD)/stamps/eco_final: $(ECO_BUILD)/7_eco.odb build/lane_quad/final.gds FORCE
	@$(STAMP) $@ FINISHING flow/settings/$(ECO_DESIGN).tcl $< build/lane_quad/final.gds $(ECO_PARTITION_VIEWS) \
	  $(ECO_SDC_FILES) $(ECO_LOAD) flow/scripts/final.tcl flow/scripts/stream.py flow/scripts/stage_report.tcl \
	  flow/scripts/supply_check.tcl

$(ECO_BUILD)/8_final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/stamps/eco_final
	$(call eco_openroad,8_final,flow/scripts/final.tcl)

# VIEWS AND HAND-OFF
# Each corner's timing model in a session of its own, as the base's.
$(ECO_BUILD)/stamps/eco_views: $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/final.spef FORCE
	@$(STAMP) $@ TIMING,VIEWS flow/settings/$(ECO_DESIGN).tcl $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/final.spef $(ECO_SDC_FILES) $(ECO_LOAD) \
	  flow/scripts/abstract.tcl flow/scripts/timing_model.tcl

$(ECO_VIEWS) &: $(ECO_BUILD)/stamps/eco_views
	$(call eco_openroad,views_abstract,flow/scripts/abstract.tcl,VIEW_SOURCE=8_final VIEW_DIR=$(ECO_BUILD)/views)
	$(call eco_openroad,views_slow,flow/scripts/timing_model.tcl,VIEW_SOURCE=8_final VIEW_DIR=$(ECO_BUILD)/views VIEW_CORNER=slow)
	$(call eco_openroad,views_typical,flow/scripts/timing_model.tcl,VIEW_SOURCE=8_final VIEW_DIR=$(ECO_BUILD)/views VIEW_CORNER=typical)
	$(call eco_openroad,views_fast,flow/scripts/timing_model.tcl,VIEW_SOURCE=8_final VIEW_DIR=$(ECO_BUILD)/views VIEW_CORNER=fast)

eco-handoff: eco-all
	@mkdir -p $(ECO_HANDOFF)/constraints
	cp $(ECO_BUILD)/final.gds $(ECO_HANDOFF)/$(ECO_DESIGN).gds
	cp $(ECO_BUILD)/8_final.odb $(ECO_HANDOFF)/$(ECO_DESIGN).odb
	cp $(ECO_BUILD)/final.v $(ECO_HANDOFF)/$(ECO_DESIGN).v
	cp $(ECO_BUILD)/final.spef $(ECO_HANDOFF)/$(ECO_DESIGN).spef
	cp $(ECO_VIEWS) $(ECO_HANDOFF)/
	cp $(ECO_SDC_FILES) $(ECO_HANDOFF)/constraints/
	BUILD=$(ECO_BUILD) PIN_ORDER=$(ECO_HANDOFF)/$(ECO_DESIGN).pins openroad -exit -no_init \
	  -log $(ECO_BUILD)/logs/pin_order.log flow/scripts/pin_order.tcl > /dev/null

FORCE:
