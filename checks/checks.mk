# SCAN FLUSH AND RESET SIMULATION
# Both run on gate netlists: the placed ones, written from the databases, or
# the final ones with NETLIST_STAGE=final. The top is simulated with the
# partition's netlist linked into its four instances.
DESIGN ?= lane_quad
PARTITION := lane_quad
NETLIST_STAGE ?= 5_place
PARTITION_STAGE ?= $(NETLIST_STAGE)
CHECK_JOBS ?= 2
CHECK_TIMEOUT ?= 3600
CHECKS_BUILD := build/checks
# The ECO revision is checked with its own constraints, build folder, stitch
# report and output folder, given on the command line.
CHECK_CONSTRAINTS ?= constraints/$(DESIGN)
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: check-scan-flush check-scan-flush-bad-input check-reset-sim check-reset-sim-bad-input
.DELETE_ON_ERROR:

# BUILD FOLDERS AND NETLISTS
# The top may be built early in a folder of its own, such as
# build/alavus_xbar_6_cts; the first folder that holds the stage is taken.
stage_file = $(if $(filter final,$(2)),final.v,$(2).odb)
build_folder = $(or $(patsubst %/$(call stage_file,$(1),$(2)),%,$(firstword \
  $(wildcard build/$(1)/$(call stage_file,$(1),$(2)) build/$(1)_*/$(call stage_file,$(1),$(2))))),build/$(1))
gate_netlist = $(if $(filter final,$(2)),$(3)/final.v,$(CHECKS_BUILD)/netlists/$(notdir $(3))/$(2).v)

DESIGN_BUILD ?= $(call build_folder,$(DESIGN),$(NETLIST_STAGE))
PARTITION_BUILD ?= $(call build_folder,$(PARTITION),$(PARTITION_STAGE))
DESIGN_NETLIST := $(call gate_netlist,$(DESIGN),$(NETLIST_STAGE),$(DESIGN_BUILD))
# Chains are stitched at global placement and stitched again by leaf once the
# clock tree is built.
stitch_report = $(1)/reports/$(if $(filter 4_gpl 5_place,$(2)),4_gpl_scan.rpt,6_cts_scan.rpt)
STITCH_REPORT ?= $(call stitch_report,$(DESIGN_BUILD),$(NETLIST_STAGE))
ifneq ($(DESIGN),$(PARTITION))
PARTITION_NETLIST := $(call gate_netlist,$(PARTITION),$(PARTITION_STAGE),$(PARTITION_BUILD))
PARTITION_REPORT := $(call stitch_report,$(PARTITION_BUILD),$(PARTITION_STAGE))
endif
CHECK_OUT ?= $(CHECKS_BUILD)/$(DESIGN)

$(CHECKS_BUILD)/netlists/%.v: build/%.odb checks/gate_sim/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -exit -no_init -log $(@:.v=.log) checks/gate_sim/write_netlist.tcl > /dev/null

# CELL MODELS
# The kit's models are typical RVT only. The netlists use LVT and SLVT cells
# of the same logic, so the models are copied under each suffix. Each storage
# cell's output gets a 10 ps delay: in a zero-delay simulation a clock that
# passes more buffers or a clock gate, or Verilator's order of the kit's flop
# primitives, would otherwise let data pass two flops on one edge. Icarus
# cannot read the memories' timing paths, so their specify blocks are dropped.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
KIT_LIBRARIES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
KIT_CELLS = $(foreach library,$(KIT_LIBRARIES),$(KIT_VERILOG)/stdcell/asap7sc7p5t_$(library).v)
MEMORY_MODELS := $(CHECKS_BUILD)/models/fakeram7_256x34.v $(CHECKS_BUILD)/models/fakeram_256x64.v
GATE_MODELS := $(CHECKS_BUILD)/models/cells.v $(MEMORY_MODELS)

$(CHECKS_BUILD)/models/cells.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	cat $^ | sed 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' > $@.rvt
	grep -q 'buf #0.01 (QN' $@.rvt
	{ cat $@.rvt; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.rvt; } > $@
	rm $@.rvt

$(MEMORY_MODELS): $(CHECKS_BUILD)/models/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	sed '/^\s*specify/,/endspecify/d' $< > $@

# INPUTS
# A check whose inputs cannot be found or made writes a FAIL report and stops,
# so that no earlier report is left to be read as this run's.
NETLISTS := $(DESIGN_NETLIST) $(PARTITION_NETLIST)
SHIFT_INPUTS := $(NETLISTS) $(GATE_MODELS) $(STITCH_REPORT) $(PARTITION_REPORT) $(CHECK_CONSTRAINTS)/shift.sdc
RESET_INPUTS := $(NETLISTS) $(GATE_MODELS) $(CHECK_CONSTRAINTS)/func.sdc

define make_inputs
	@mkdir -p $(1) && rm -f $(1)/$(2)
	@$(MAKE) --no-print-directory -f checks/checks.mk $(3) \
	  || { echo "FAIL $(4) of $(DESIGN): missing$$(for file in $(3); do test -e $$file || printf ' %s' $$file; done)" \
	  | tee $(1)/$(2); exit 1; }
endef

# SCAN FLUSH
# Every chain is traced against the stitch report and flushed in shift mode.
flush_arguments = --design $(DESIGN) --netlist $(1) --report $(STITCH_REPORT) \
  --constraints $(CHECK_CONSTRAINTS)/shift.sdc --models $(GATE_MODELS) --bench checks/scan_flush/flush_bench.sv \
  --jobs $(CHECK_JOBS) --timeout $(CHECK_TIMEOUT) --out $(2) \
  $(if $(PARTITION_NETLIST),--partition-netlist $(PARTITION_NETLIST) --partition-report $(PARTITION_REPORT))

check-scan-flush:
	$(call make_inputs,$(CHECK_OUT)/scan_flush,scan_flush.rpt,$(SHIFT_INPUTS),scan flush)
	python3 checks/scan_flush/scan_flush.py $(call flush_arguments,$(DESIGN_NETLIST),$(CHECK_OUT)/scan_flush)

# The bad input swaps the scan inputs of two flops on different chains.
SCAN_CASE := tests/cases/$(DESIGN)_scan_links_swapped.json

check-scan-flush-bad-input:
	$(call make_inputs,$(CHECK_OUT)/bad_scan,bad_input.rpt,$(SHIFT_INPUTS) $(SCAN_CASE),scan flush)
	python3 checks/scan_flush/swap_links.py --case $(SCAN_CASE) --netlist $(DESIGN_NETLIST) \
	  $(if $(PARTITION_NETLIST),--partition-netlist $(PARTITION_NETLIST)) --models $(GATE_MODELS) \
	  --out $(CHECK_OUT)/bad_scan/netlist.v
	! python3 checks/scan_flush/scan_flush.py $(call flush_arguments,$(CHECK_OUT)/bad_scan/netlist.v,$(CHECK_OUT)/bad_scan) \
	  > $(CHECK_OUT)/bad_scan/check.log
	grep -E '^FAIL .* chain [0-9]+ flush' $(CHECK_OUT)/bad_scan/check.log > $(CHECK_OUT)/bad_scan/bad_input.rpt
	echo "PASS scan flush of $(DESIGN) fails on $(SCAN_CASE)" >> $(CHECK_OUT)/bad_scan/bad_input.rpt
	@cat $(CHECK_OUT)/bad_scan/bad_input.rpt

# RESET SIMULATION
reset_arguments = --design $(DESIGN) --netlist $(1) --constraints $(CHECK_CONSTRAINTS)/func.sdc \
  --models $(GATE_MODELS) --bench checks/reset_sim/reset_bench.v --timeout $(CHECK_TIMEOUT) --out $(2) \
  $(if $(PARTITION_NETLIST),--partition-netlist $(PARTITION_NETLIST))

check-reset-sim:
	$(call make_inputs,$(CHECK_OUT)/reset_sim,reset_sim.rpt,$(RESET_INPUTS),reset simulation)
	python3 checks/reset_sim/reset_sim.py $(call reset_arguments,$(DESIGN_NETLIST),$(CHECK_OUT)/reset_sim)

# The bad input takes the reset out of the register behind one control
# output, which then holds its unknown start value through the reset.
RESET_CASE := tests/cases/$(DESIGN)_reset_removed.json

check-reset-sim-bad-input:
	$(call make_inputs,$(CHECK_OUT)/bad_reset,bad_input.rpt,$(RESET_INPUTS) $(RESET_CASE),reset simulation)
	python3 checks/reset_sim/remove_reset.py --case $(RESET_CASE) --netlist $(DESIGN_NETLIST) \
	  $(if $(PARTITION_NETLIST),--partition-netlist $(PARTITION_NETLIST)) --models $(GATE_MODELS) \
	  --out $(CHECK_OUT)/bad_reset/netlist.v
	! python3 checks/reset_sim/reset_sim.py $(call reset_arguments,$(CHECK_OUT)/bad_reset/netlist.v,$(CHECK_OUT)/bad_reset) \
	  > $(CHECK_OUT)/bad_reset/check.log
	grep -E '^FAIL control ' $(CHECK_OUT)/bad_reset/check.log > $(CHECK_OUT)/bad_reset/bad_input.rpt
	echo "PASS reset simulation of $(DESIGN) fails on $(RESET_CASE)" >> $(CHECK_OUT)/bad_reset/bad_input.rpt
	@cat $(CHECK_OUT)/bad_reset/bad_input.rpt
