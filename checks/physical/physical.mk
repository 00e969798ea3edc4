SHELL := bash
.SHELLFLAGS := -o pipefail -c

# Every session takes two threads, so the sessions run one after another.
.NOTPARALLEL:

PHYSICAL_OUT ?= build/physical
PARTITION_BUILD ?= build/lane_quad
TOP_BUILD ?= build/alavus_xbar
PARTITION_STAGE ?= 8_final
TOP_STAGE ?= 8_final
# The ECO revision gives its own build folder, constraints and output folder.
TOP_CONSTRAINTS ?= constraints/alavus_xbar
FLAT_MODES := func shift
# A flat timing session judges setup and hold at its corner.
FLAT_CORNERS := slow fast

# INPUTS
# A final stage is read as the flow wrote it. An earlier one is read through a
# netlist and an estimate of its parasitics, from its global route once it has
# one and from its placement before, written from its database into this
# folder.
stage_netlist = $(if $(filter 8_final,$(2)),$(1)/final.v,$(PHYSICAL_OUT)/inputs/$(notdir $(1))/$(2).v)
stage_spef = $(if $(filter 8_final,$(2)),$(1)/final.spef,$(PHYSICAL_OUT)/inputs/$(notdir $(1))/$(2).spef)
stage_estimate = $(if $(filter 7_%,$(1)),global_routing,placement)
stage_parasitics = $(if $(filter 8_final,$(1)),extracted from the routed layout,$(subst _, ,$(call stage_estimate,$(1))) estimate)
derived_inputs = $(if $(filter 8_final,$(2)),,$(call stage_netlist,$(1),$(2)) $(call stage_spef,$(1),$(2)))

TOP_NETLIST := $(call stage_netlist,$(TOP_BUILD),$(TOP_STAGE))
TOP_SPEF := $(call stage_spef,$(TOP_BUILD),$(TOP_STAGE))
TOP_DB := $(TOP_BUILD)/$(TOP_STAGE).odb
PARTITION_NETLIST := $(call stage_netlist,$(PARTITION_BUILD),$(PARTITION_STAGE))
PARTITION_SPEF := $(call stage_spef,$(PARTITION_BUILD),$(PARTITION_STAGE))
PARTITION_DB := $(PARTITION_BUILD)/$(PARTITION_STAGE).odb
DERIVED_INPUTS := $(call derived_inputs,$(TOP_BUILD),$(TOP_STAGE)) \
  $(call derived_inputs,$(PARTITION_BUILD),$(PARTITION_STAGE))

$(PHYSICAL_OUT)/inputs/%.v $(PHYSICAL_OUT)/inputs/%.spef: build/%.odb
	@mkdir -p $(@D)
	DESIGN=$(if $(filter lane_quad/%,$*),lane_quad,alavus_xbar) PHYSICAL_DB=$< \
	  PHYSICAL_ESTIMATE=$(call stage_estimate,$(notdir $*)) \
	  PHYSICAL_NETLIST=$(PHYSICAL_OUT)/inputs/$*.v PHYSICAL_SPEF=$(PHYSICAL_OUT)/inputs/$*.spef \
	  openroad -exit -no_init -threads 2 -log $(PHYSICAL_OUT)/inputs/$*.log checks/physical/stage_inputs.tcl > /dev/null

# SESSIONS
# Arguments: check, mode, corner. The report goes beside the session's log.
flat_environment = PHYSICAL_CHECK=$(1) PHYSICAL_MODE=$(2) PHYSICAL_CORNER=$(3) \
  PHYSICAL_REPORT=$(PHYSICAL_OUT)/$(1)_$(2)_$(3).rpt \
  PHYSICAL_TOP_NETLIST=$(TOP_NETLIST) PHYSICAL_TOP_SPEF=$(TOP_SPEF) PHYSICAL_TOP_STAGE=$(TOP_STAGE) \
  PHYSICAL_TOP_PARASITICS="$(call stage_parasitics,$(TOP_STAGE))" \
  PHYSICAL_PARTITION_NETLIST=$(PARTITION_NETLIST) PHYSICAL_PARTITION_SPEF=$(PARTITION_SPEF) \
  PHYSICAL_PARTITION_STAGE=$(PARTITION_STAGE) PHYSICAL_PARTITION_PARASITICS="$(call stage_parasitics,$(PARTITION_STAGE))" \
  PHYSICAL_SDC=$(TOP_CONSTRAINTS)/$(2).sdc
netlist_environment = PHYSICAL_CHECK=vt_mix PHYSICAL_REPORT=$(PHYSICAL_OUT)/vt_mix.rpt \
  PHYSICAL_TOP_NETLIST=$(TOP_NETLIST) PHYSICAL_TOP_STAGE=$(TOP_STAGE) \
  PHYSICAL_PARTITION_NETLIST=$(PARTITION_NETLIST) PHYSICAL_PARTITION_STAGE=$(PARTITION_STAGE)
utilization_environment = PHYSICAL_CHECK=utilization PHYSICAL_REPORT=$(PHYSICAL_OUT)/utilization.rpt \
  PHYSICAL_DESIGN=lane_quad PHYSICAL_DB=$(PARTITION_DB) PHYSICAL_STAGE=$(PARTITION_STAGE)
channel_environment = PHYSICAL_CHECK=channels PHYSICAL_REPORT=$(PHYSICAL_OUT)/channels.rpt \
  PHYSICAL_DESIGN=alavus_xbar PHYSICAL_DB=$(TOP_DB) PHYSICAL_STAGE=$(TOP_STAGE)

sta_session = sta -no_init -no_splash -exit checks/physical/$(1).tcl
openroad_session = openroad -exit -no_init -threads 2 checks/physical/$(1).tcl

# Each session of a check runs even when one before it fails; the check then
# fails with the summary lines of all of them, and with the verdicts that name
# their mode and corner (setup/func/slow).
define sessions
@mkdir -p $(PHYSICAL_OUT)
@failed=0; \
for session in $(2); do \
  mode=$${session%/*}; corner=$${session#*/}; \
  echo "$(1) $$mode $$corner > $(PHYSICAL_OUT)/$(1)_$${mode}_$${corner}.log"; \
  $(call flat_environment,$(1),$${mode},$${corner}) $(call sta_session,$(1)) \
    > $(PHYSICAL_OUT)/$(1)_$${mode}_$${corner}.log 2>&1 || failed=1; \
  grep -E "^(PASS|FAIL) [a-z_]+/$${mode}/$${corner}:" $(PHYSICAL_OUT)/$(1)_$${mode}_$${corner}.rpt; \
  grep -E '^(PASS|FAIL) $(1):' $(PHYSICAL_OUT)/$(1)_$${mode}_$${corner}.rpt || failed=1; \
done; \
exit $$failed
endef

.PHONY: check-flat-timing check-skew check-vt-mix check-utilization partition-utilization top-channels \
  check-physical check-physical-bad-input

check-flat-timing: $(DERIVED_INPUTS)
	$(call sessions,flat_timing,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner))))

check-skew: $(DERIVED_INPUTS)
	$(call sessions,clock_skew,$(foreach corner,$(FLAT_CORNERS),func/$(corner)))

# Arguments: check, environment and session.
define single
@echo "$(1) > $(PHYSICAL_OUT)/$(1).log"
@$(2) > $(PHYSICAL_OUT)/$(1).log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(PHYSICAL_OUT)/$(1).rpt; exit $$status
endef

check-vt-mix: $(DERIVED_INPUTS)
	@mkdir -p $(PHYSICAL_OUT)
	$(call single,vt_mix,$(netlist_environment) $(call sta_session,vt_mix))

# Both run, so that a failing partition still gets its channels measured.
check-utilization:
	@mkdir -p $(PHYSICAL_OUT)
	@failed=0; \
	$(MAKE) --no-print-directory -f checks/physical/physical.mk partition-utilization || failed=1; \
	$(MAKE) --no-print-directory -f checks/physical/physical.mk top-channels || failed=1; \
	exit $$failed

partition-utilization:
	$(call single,utilization,$(utilization_environment) $(call openroad_session,utilization))

top-channels:
	$(call single,channels,$(channel_environment) $(call openroad_session,channels))

check-physical:
	@failed=0; \
	for check in check-flat-timing check-skew check-vt-mix check-utilization; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -f checks/physical/physical.mk $$check || { failed=1; echo "=== $$check failed"; }; \
	done; \
	exit $$failed

# BAD INPUTS
# Each check must refuse a broken copy of its good inputs, or a small case,
# with a non-zero exit and a FAIL line that names the fault.
BAD := $(PHYSICAL_OUT)/bad
bad_report = PHYSICAL_REPORT=$(BAD)/$(1).rpt
broken_top = PHYSICAL_TOP_NETLIST=$(BAD)/$(1).v PHYSICAL_TOP_STAGE="broken copy of $(TOP_STAGE)"
broken_partition = PHYSICAL_PARTITION_NETLIST=$(BAD)/$(1).v PHYSICAL_PARTITION_STAGE="broken copy of $(PARTITION_STAGE)"

# The broken netlists are made from the good ones: the last partition
# instance linked to a module that no netlist holds; every clock tree buffer
# of the partition swapped for an RVT BUFx4, which makes its registers late
# against the top's, so that the skew fails and so does hold at the slow
# corner on the top's paths into the partitions; common LVT and RVT masters,
# the hold cells among them, swapped for their SLVT twins.
$(BAD)/top_unlinked.v: $(TOP_NETLIST)
	@mkdir -p $(@D)
	sed 's/^\( *\)lane_quad u_quad_b_target /\1lane_quad_spare u_quad_b_target /' $< > $@
	grep -q 'lane_quad_spare u_quad_b_target' $@

$(BAD)/partition_slow_tree.v: $(PARTITION_NETLIST)
	@mkdir -p $(@D)
	sed 's/^\( *\)BUFx12_ASAP7_75t_L \(\\\?clkbuf_\)/\1BUFx4_ASAP7_75t_R \2/' $< > $@
	grep -q 'BUFx4_ASAP7_75t_R clkbuf_0_clk_core ' $@

slvt_swap := s/\b\(INVx1\|XNOR2x2\|OA21x2\|AO21x1\)_ASAP7_75t_L\b/\1_ASAP7_75t_SL/; s/\bBUFx2_ASAP7_75t_R\b/BUFx2_ASAP7_75t_SL/; s/\bHB1xp67_ASAP7_75t_R\b/HB1xp67_ASAP7_75t_SL/

$(BAD)/top_slvt.v: $(TOP_NETLIST)
	@mkdir -p $(@D)
	sed '$(slvt_swap)' $< > $@

$(BAD)/partition_slvt.v: $(PARTITION_NETLIST)
	@mkdir -p $(@D)
	sed '$(slvt_swap)' $< > $@

BAD_INPUTS := $(BAD)/top_unlinked.v $(BAD)/partition_slow_tree.v $(BAD)/top_slvt.v $(BAD)/partition_slvt.v

# Arguments: case, environment and session, the FAIL line expected.
define refuse
@echo "$(1) > $(BAD)/$(1).log"
@! $(2) > $(BAD)/$(1).log 2>&1
@grep -E '$(3)' $(BAD)/$(1).rpt
endef

check-physical-bad-input: $(DERIVED_INPUTS) $(BAD_INPUTS)
	@mkdir -p $(BAD)
	$(call refuse,missing_file,$(call flat_environment,flat_timing,func,slow) $(call bad_report,missing_file) \
	  PHYSICAL_PARTITION_SPEF=$(BAD)/absent.spef $(call sta_session,flat_timing),^FAIL inputs: .*absent.spef is missing)
	$(call refuse,unlinked,$(call flat_environment,flat_timing,func,slow) $(call bad_report,unlinked) \
	  $(call broken_top,top_unlinked) $(call sta_session,flat_timing),^FAIL link: .*lane_quad_spare not found)
	$(call refuse,foreign_spef,$(call flat_environment,flat_timing,func,slow) $(call bad_report,foreign_spef) \
	  PHYSICAL_PARTITION_SPEF=tests/cases/physical_foreign.spef PHYSICAL_PARTITION_PARASITICS="test case" \
	  $(call sta_session,flat_timing),^FAIL parasitics: [1-9][0-9]* loaded drivers without parasitics)
	$(call refuse,core_clock_only,$(call flat_environment,flat_timing,func,slow) $(call bad_report,core_clock_only) \
	  PHYSICAL_SDC=tests/cases/physical_core_clock_only.sdc $(call sta_session,flat_timing),^FAIL clocks: .*1 missing \(clk_axi\))
	$(call refuse,slow_tree,$(call flat_environment,clock_skew,func,fast) $(call bad_report,slow_tree) \
	  $(call broken_partition,partition_slow_tree) $(call sta_session,clock_skew),^FAIL skew_clk_core: )
	$(call refuse,slow_tree_hold,$(call flat_environment,flat_timing,func,slow) $(call bad_report,slow_tree_hold) \
	  $(call broken_partition,partition_slow_tree) $(call sta_session,flat_timing),^FAIL hold/func/slow: )
	$(call refuse,slvt,$(netlist_environment) $(call bad_report,slvt) $(call broken_top,top_slvt) \
	  $(call broken_partition,partition_slvt) $(call sta_session,vt_mix),^FAIL slvt_chip: )
	$(call refuse,crowded,$(utilization_environment) $(call bad_report,crowded) \
	  PHYSICAL_DB=tests/cases/physical_lane_quad_crowded.def PHYSICAL_STAGE="test case" \
	  $(call openroad_session,utilization),^FAIL core_utilization: )
	$(call refuse,wide_channel,$(channel_environment) $(call bad_report,wide_channel) \
	  PHYSICAL_DB=tests/cases/physical_alavus_xbar_wide_channel.def PHYSICAL_BLOCK_LEFS=tests/cases/physical_lane_quad_outline.lef \
	  PHYSICAL_STAGE="test case" $(call openroad_session,channels),^FAIL channel: 20.00 um)
