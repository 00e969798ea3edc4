DESIGN ?= lane_quad
THREADS ?= 4
SDC ?= constraints/$(DESIGN)/func.sdc
PARTITION := lane_quad
PARTITION_SDC ?= constraints/$(PARTITION)/func.sdc
# The top can start early from the partition's views of its clock tree stage
# (PARTITION_SOURCE=6_cts), in a build folder of its own; its hold is judged
# only on the final views, whose clock latency differs.
PARTITION_SOURCE ?= 8_final
VIEW_SOURCE ?= 8_final
BUILD := build/$(DESIGN)$(if $(and $(filter alavus_xbar,$(DESIGN)),$(filter-out 8_final,$(PARTITION_SOURCE))),_$(PARTITION_SOURCE))
VIEW_DIR := $(BUILD)/views$(if $(filter-out 8_final,$(VIEW_SOURCE)),_$(VIEW_SOURCE))
PARTITION_VIEW_DIR := build/$(PARTITION)/views$(if $(filter-out 8_final,$(PARTITION_SOURCE)),_$(PARTITION_SOURCE))

RTL_FILES := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export DESIGN THREADS SDC BUILD RTL_FILES VIEW_SOURCE VIEW_DIR PARTITION_VIEW_DIR

SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
SETTINGS := flow/settings/$(DESIGN).tcl
LOAD := flow/scripts/load.tcl flow/settings/platform.tcl
STAMP := sh flow/scripts/stamp.sh

# A stage's log, output and run time go to its files, and the output's last lines
# to the terminal if it fails, since the log leaves out Tcl errors.
define openroad
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	echo "openroad $(2) > $(BUILD)/logs/$(1).log"; \
	$(3) openroad -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/$(1).log $(2) > $(BUILD)/logs/$(1).out 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/$(1).out; exit 1; }; \
	echo "$(1) $$(($$(date +%s) - start)) s at $(THREADS) threads" > $(BUILD)/logs/$(1).runtime
endef

.PHONY: synth floorplan pdn gpl place cts route eco final views handoff check check-final check-bad-input image ci signoff \
  signoff-tools FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb
	$(MAKE) check CHECK_DB=$<
	$(MAKE) image IMAGE_STAGE=5_place
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb
	$(MAKE) image IMAGE_STAGE=8_final

# PARTITION VIEWS
# The top is built with an abstract and timing models of the finished
# partition, and streamed with its layout.
VIEW_CORNERS := slow typical fast
PARTITION_VIEWS :=
PARTITION_LAYOUT :=
ifeq ($(DESIGN),alavus_xbar)
PARTITION_VIEWS := $(PARTITION_VIEW_DIR)/$(PARTITION).lef \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEW_DIR)/$(PARTITION)_$(corner).lib)
PARTITION_LAYOUT := build/$(PARTITION)/final.gds
$(PARTITION_VIEWS) &: FORCE
	$(MAKE) views DESIGN=$(PARTITION) SDC=$(PARTITION_SDC) VIEW_SOURCE=$(PARTITION_SOURCE)
$(PARTITION_LAYOUT): FORCE
	$(MAKE) final DESIGN=$(PARTITION) SDC=$(PARTITION_SDC)
endif

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds its sections of the design's settings and the hashes of its
# scripts and of the stage before it.
$(BUILD)/stamps/synth: $(RTL_FILES) FORCE
	@$(STAMP) $@ SYNTHESIS $(SETTINGS) $(RTL_FILES) flow/scripts/synth.tcl flow/settings/platform.tcl

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ TIMING,FLOORPLAN $(SETTINGS) $(BUILD)/1_synth.v $(PARTITION_VIEWS) $(SDC_FILES) $(LOAD) \
	  flow/scripts/floorplan.tcl flow/scripts/floorplan_$(DESIGN).tcl flow/scripts/scan_swap.tcl \
	  flow/scripts/macro_check.tcl

$(BUILD)/stamps/pdn: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ "TIMING,POWER GRID" $(SETTINGS) $< $(SDC_FILES) $(LOAD) flow/scripts/pdn.tcl \
	  flow/scripts/pdn_$(DESIGN).tcl flow/scripts/supply_check.tcl

$(BUILD)/stamps/gpl: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ "TIMING,GLOBAL PLACEMENT" $(SETTINGS) $< $(SDC_FILES) $(LOAD) flow/scripts/global_place.tcl \
	  flow/scripts/scan_stitch.tcl flow/scripts/macro_check.tcl flow/scripts/supply_check.tcl

$(BUILD)/stamps/place: $(BUILD)/4_gpl.odb FORCE
	@$(STAMP) $@ TIMING,PLACEMENT $(SETTINGS) $< $(SDC_FILES) $(LOAD) flow/scripts/place.tcl \
	  flow/scripts/supply_check.tcl

$(BUILD)/stamps/cts: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ "TIMING,PLACEMENT,CLOCK TREE" $(SETTINGS) $< $(SDC_FILES) $(LOAD) flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl \
	  flow/scripts/clock_tree_$(DESIGN).tcl flow/scripts/stage_report.tcl flow/scripts/supply_check.tcl

$(BUILD)/stamps/global_route: $(BUILD)/6_cts.odb FORCE
	@$(STAMP) $@ "TIMING,PLACEMENT,CLOCK TREE,GLOBAL ROUTE" $(SETTINGS) $< $(SDC_FILES) $(LOAD) \
	  flow/scripts/global_route.tcl flow/scripts/stage_report.tcl flow/scripts/supply_check.tcl

$(BUILD)/stamps/route: $(BUILD)/7_global_route.odb FORCE
	@$(STAMP) $@ "TIMING,CLOCK TREE,DETAILED ROUTE" $(SETTINGS) $< $(SDC_FILES) $(LOAD) \
	  flow/scripts/detail_route.tcl flow/scripts/stage_report.tcl flow/scripts/supply_check.tcl

$(BUILD)/stamps/eco: $(BUILD)/7_route.odb FORCE
	@$(STAMP) $@ "TIMING,CLOCK TREE,DETAILED ROUTE,ECO" $(SETTINGS) $< $(SDC_FILES) $(LOAD) \
	  flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/stage_report.tcl flow/scripts/supply_check.tcl

$(BUILD)/stamps/final: $(BUILD)/7_eco.odb $(PARTITION_LAYOUT) FORCE
	@$(STAMP) $@ "TIMING,CLOCK TREE,FINISHING" $(SETTINGS) $< $(PARTITION_LAYOUT) $(SDC_FILES) $(LOAD) \
	  flow/scripts/final.tcl flow/scripts/stream.py flow/scripts/stage_report.tcl flow/scripts/supply_check.tcl

$(BUILD)/stamps/views_$(VIEW_SOURCE): $(BUILD)/$(VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ TIMING,VIEWS $(SETTINGS) $< $(if $(filter 8_final,$(VIEW_SOURCE)),$(BUILD)/final.spef) \
	  $(SDC_FILES) $(LOAD) flow/scripts/abstract.tcl flow/scripts/timing_model.tcl

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	echo "yosys flow/scripts/synth.tcl > $(BUILD)/logs/1_synth.log"; \
	yosys -c flow/scripts/synth.tcl -l $(BUILD)/logs/1_synth.log > /dev/null \
	  || { tail -n 20 $(BUILD)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(($$(date +%s) - start)) s" > $(BUILD)/logs/1_synth.runtime

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call openroad,2_floorplan,flow/scripts/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn
	$(call openroad,3_pdn,flow/scripts/pdn.tcl)

$(BUILD)/4_gpl.odb: $(BUILD)/stamps/gpl
	$(call openroad,4_gpl,flow/scripts/global_place.tcl)

$(BUILD)/5_place.odb: $(BUILD)/stamps/place
	$(call openroad,5_place,flow/scripts/place.tcl)

$(BUILD)/6_cts.odb: $(BUILD)/stamps/cts
	$(call openroad,6_cts,flow/scripts/cts.tcl)

# Detailed routing starts only from a global route without overflow and with
# its setup slack within the limit; the global route stage stops otherwise.
$(BUILD)/7_global_route.odb: $(BUILD)/stamps/global_route
	$(call openroad,7_global_route,flow/scripts/global_route.tcl)

$(BUILD)/7_route.odb: $(BUILD)/stamps/route
	$(call openroad,7_route,flow/scripts/detail_route.tcl)

# The ECO stage repairs the hold misses and the design rule violations that
# the extracted wires show, on the routed database, and routes every signal
# wire again on its global route guides. With nothing to repair, it passes the
# database on. The wires are extracted in a session of their own first. A
# level whose eco_keep_wires is 1 routes only the nets of the new, resized or
# moved cells and their neighbours among the kept wires: a route that stops
# at a pin without access (DRT-1231) then ends its session with the marker
# 7_eco_retry, and the stage runs again in a new session, which also routes
# the nets near the pins listed in 7_eco_access_pins; with the marker
# 7_eco_full_route it runs again and routes every signal wire on its guides
# (flow/scripts/eco.tcl, PINS WITHOUT ACCESS). Each session's log, output and
# run time go to files of its own.
ECO_SESSIONS := 4
$(BUILD)/7_eco.odb: $(BUILD)/stamps/eco
	$(call openroad,7_eco_extract,flow/scripts/extract.tcl,EXTRACT_STAGE=7_route)
	@rm -f $(BUILD)/7_eco_access_pins $(BUILD)/7_eco_retry $(BUILD)/7_eco_full_route
	@full=0; \
	for session in $$(seq 1 $(ECO_SESSIONS)); do \
	  name=7_eco$$(test $$session -eq 1 || echo _session$$session); \
	  start=$$(date +%s); \
	  echo "openroad flow/scripts/eco.tcl > $(BUILD)/logs/$$name.log"; \
	  if ECO_FULL_ROUTE=$$full openroad -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/$$name.log \
	      flow/scripts/eco.tcl > $(BUILD)/logs/$$name.out 2>&1; then \
	    echo "$$name $$(($$(date +%s) - start)) s at $(THREADS) threads" > $(BUILD)/logs/$$name.runtime; \
	    exit 0; \
	  fi; \
	  echo "$$name $$(($$(date +%s) - start)) s at $(THREADS) threads, stopped" > $(BUILD)/logs/$$name.runtime; \
	  if test -f $(BUILD)/7_eco_full_route && test $$full -eq 0; then \
	    full=1; \
	  elif ! test -f $(BUILD)/7_eco_retry || test $$full -eq 1; then \
	    tail -n 20 $(BUILD)/logs/$$name.out; exit 1; \
	  fi; \
	done; \
	echo "the ECO stage did not finish in $(ECO_SESSIONS) sessions"; exit 1

# The final stage fills the rows, writes the netlist, the GDS and the
# parasitics.
$(BUILD)/8_final.odb $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/final.spef &: $(BUILD)/stamps/final
	$(call openroad,8_final,flow/scripts/final.tcl)

# Each corner's timing model is written in a session of its own.
VIEWS := $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

views: $(VIEWS)

$(VIEWS) &: $(BUILD)/stamps/views_$(VIEW_SOURCE)
	$(call openroad,views_$(VIEW_SOURCE)_abstract,flow/scripts/abstract.tcl)
	$(call openroad,views_$(VIEW_SOURCE)_slow,flow/scripts/timing_model.tcl,VIEW_CORNER=slow)
	$(call openroad,views_$(VIEW_SOURCE)_typical,flow/scripts/timing_model.tcl,VIEW_CORNER=typical)
	$(call openroad,views_$(VIEW_SOURCE)_fast,flow/scripts/timing_model.tcl,VIEW_CORNER=fast)

# HAND-OFF
# GDS, abstract, timing views, netlist, parasitics, constraints, the pin
# order and the final database of a finished level, in one folder.
HANDOFF := build/handoff/$(DESIGN)

handoff: $(VIEWS) $(BUILD)/8_final.odb
	@mkdir -p $(HANDOFF)/constraints
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/8_final.odb $(HANDOFF)/$(DESIGN).odb
	cp $(BUILD)/final.v $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/final.spef $(HANDOFF)/$(DESIGN).spef
	cp $(VIEWS) $(HANDOFF)/
	cp $(SDC_FILES) $(HANDOFF)/constraints/
	PIN_ORDER=$(HANDOFF)/$(DESIGN).pins openroad -exit -no_init -log $(BUILD)/logs/pin_order.log \
	  flow/scripts/pin_order.tcl > /dev/null

# FLOORPLAN AND SCAN CHECK
CHECK_DB ?= $(BUILD)/5_place.odb
CHECK_REVISION ?=
export CHECK_DB CHECK_REVISION

check: $(CHECK_DB)
	@mkdir -p $(BUILD)/logs
	openroad -exit -no_init -log $(BUILD)/logs/check.log checks/floorplan_check.tcl

# The same check on a finished database, which it does not build: make signoff
# runs it on each level's and on the ECO revision's. Its log goes beside the
# database.
check-final:
	@mkdir -p $(dir $(CHECK_DB))logs
	openroad -exit -no_init -log $(dir $(CHECK_DB))logs/check_final.log checks/floorplan_check.tcl

# LAYOUT PICTURE
IMAGE_STAGE ?= 5_place
IMAGE_WIDTH ?= 1600
export IMAGE_STAGE IMAGE_WIDTH

image: $(BUILD)/$(IMAGE_STAGE).odb
	xvfb-run -a openroad -exit -no_init -gui -log $(BUILD)/logs/image.log flow/scripts/image.tcl > /dev/null

# The check must refuse a floorplan that breaks its rules. The top's case is
# judged as the ECO revision, with an abstract of the partition that has only
# its outline, obstructions and a few PHY pins. It breaks the keep-out, the
# north gap, the ECO channel and the moved pins' edge and order, and each must
# fail by name.
TOP_BAD_FLOORPLAN_FAILS := keep_out_empty north_gap eco_channel pins_moved

check-bad-input:
	@mkdir -p build/$(PARTITION)/logs build/alavus_xbar_eco/logs
	! DESIGN=$(PARTITION) CHECK_DB=tests/cases/lane_quad_bad_floorplan.def CHECK_REVISION= \
	  openroad -exit -no_init -log build/$(PARTITION)/logs/check_bad_input.log checks/floorplan_check.tcl > /dev/null
	grep -E '^FAIL' build/$(PARTITION)/logs/check_bad_input.log
	! DESIGN=alavus_xbar CHECK_DB=tests/cases/alavus_xbar_eco_bad_floorplan.def CHECK_REVISION=eco \
	  CHECK_BLOCK_LEFS=tests/cases/floorplan_lane_quad_abstract.lef \
	  openroad -exit -no_init -log build/alavus_xbar_eco/logs/check_bad_input.log checks/floorplan_check.tcl > /dev/null
	@for name in $(TOP_BAD_FLOORPLAN_FAILS); do \
	  grep -E "^FAIL $$name: " build/alavus_xbar_eco/logs/check_bad_input.log \
	    || { echo "the top's bad floorplan did not fail $$name"; exit 1; }; \
	done

# SIGN-OFF
# Both levels are built to their GDS, the partition first, since the top is
# built with its final views and layout, and then the ECO revision on the
# closed top (eco/eco.mk). Each level and the revision then get a whole run,
# and the project's own checks run on the final netlists. Every step runs even
# if an earlier one fails, and the target fails if any did.
ECO_CHECK_ARGUMENTS := DESIGN=alavus_xbar NETLIST_STAGE=final DESIGN_BUILD=build/alavus_xbar_eco \
  STITCH_REPORT=build/alavus_xbar_eco/reports/eco_scan.rpt CHECK_CONSTRAINTS=constraints/alavus_xbar_eco \
  CHECK_OUT=build/checks/alavus_xbar_eco
ECO_PHYSICAL_ARGUMENTS := TOP_BUILD=build/alavus_xbar_eco TOP_CONSTRAINTS=constraints/alavus_xbar_eco \
  PHYSICAL_OUT=build/physical_eco
ECO_FLOORPLAN_ARGUMENTS := DESIGN=alavus_xbar CHECK_DB=build/alavus_xbar_eco/8_final.odb CHECK_REVISION=eco
# Every tool that a step below calls is looked for first, so that a build on a
# new machine cannot stop hours in for want of one.
SIGNOFF_TOOLS := yosys openroad sta klayout xvfb-run verilator iverilog vvp python3 signoff patch sha256sum awk sed

signoff-tools:
	@missing=0; \
	for tool in $(SIGNOFF_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "make signoff needs $$tool, which is not on PATH"; missing=1; }; \
	done; \
	test $$missing -eq 0

signoff: signoff-tools
	$(MAKE) final DESIGN=$(PARTITION) SDC=$(PARTITION_SDC)
	$(MAKE) views DESIGN=$(PARTITION) SDC=$(PARTITION_SDC)
	$(MAKE) final DESIGN=alavus_xbar SDC=constraints/alavus_xbar/func.sdc
	$(MAKE) handoff DESIGN=$(PARTITION) SDC=$(PARTITION_SDC)
	$(MAKE) handoff DESIGN=alavus_xbar SDC=constraints/alavus_xbar/func.sdc
	$(MAKE) -f eco/eco.mk eco-handoff
	@failed=0; \
	for step in "-f flow/signoff.mk signoff-whole" \
	  "check-final DESIGN=$(PARTITION) CHECK_DB=build/$(PARTITION)/8_final.odb" \
	  "check-final DESIGN=alavus_xbar CHECK_DB=build/alavus_xbar/8_final.odb" \
	  "-f checks/checks.mk check-scan-flush check-reset-sim DESIGN=$(PARTITION) NETLIST_STAGE=final" \
	  "-f checks/checks.mk check-scan-flush check-reset-sim DESIGN=alavus_xbar NETLIST_STAGE=final" \
	  "-f checks/physical/physical.mk check-physical" \
	  "check-final $(ECO_FLOORPLAN_ARGUMENTS)" \
	  "-f checks/checks.mk check-scan-flush check-reset-sim $(ECO_CHECK_ARGUMENTS)" \
	  "-f checks/physical/physical.mk check-physical $(ECO_PHYSICAL_ARGUMENTS)" \
	  "-f eco/eco.mk eco-frozen-bad-input"; do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== failed: make $$step"; }; \
	done; \
	echo "sign-off steps failed: $$failed"; \
	for design in $(PARTITION) alavus_xbar alavus_xbar_eco; do \
	  echo "$$design: $$(tail -n 1 build/signoff/$$design.log 2>/dev/null || echo 'no sign-off log')"; \
	done; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# The partition goes through global placement and the top through synthesis,
# which is what the early sign-off runs read. The top's early run has no
# partition views in CI, so it leaves the paths into the partitions to the
# whole run.
ci:
	$(MAKE) gpl DESIGN=$(PARTITION)
	$(MAKE) check DESIGN=$(PARTITION) CHECK_DB=build/$(PARTITION)/4_gpl.odb
	$(MAKE) check-bad-input
	$(MAKE) synth DESIGN=alavus_xbar
	$(MAKE) -f flow/signoff.mk ci-signoff

FORCE:
