# ---------------------------------------------------------------------------
# flow.mk
# Implementation targets of both levels
# ---------------------------------------------------------------------------
# make imc_lane-place runs every stage up to placement whose inputs changed.
# Stages: synth floorplan place cts route final eco abstract; eco only
# where config.mk has an ECO section. LEVEL-report and
# LEVEL-report-final record the placed and the finished level under runs/.

FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_CORES    := 8
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export FLOW_ABSTRACT_SOURCE ?= 6_final

FLOW_STAGE  := bash flow/common/stage.sh
FLOW_REPORT := bash flow/common/report.sh

# ---------------------------------------------------------------------------
# Stage inputs besides config.mk, the RTL and the constraints
# ---------------------------------------------------------------------------
imc_lane_synth     := flow/common/synth.tcl
imc_lane_floorplan := flow/imc_lane/floorplan.tcl flow/imc_lane/pdn.tcl \
                      flow/common/scan.tcl flow/common/scan_swap.tcl
imc_lane_place     := flow/common/scan.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl \
                      flow/common/spare_cells.tcl
imc_lane_cts       := flow/common/post_cts.tcl
imc_lane_route     :=
imc_lane_final     :=
imc_lane_abstract  := flow/common/abstract.tcl

imc_top_synth      := flow/common/synth.tcl build/flow/imc_lane/abstract.stamp
imc_top_floorplan  := flow/imc_top/floorplan.tcl flow/imc_top/pdn.tcl \
                      flow/common/scan.tcl flow/common/scan_swap.tcl
imc_top_place      := flow/common/scan.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl
imc_top_cts        := flow/imc_top/pre_cts.tcl flow/imc_top/post_cts.tcl \
                      flow/imc_top/clock_balance.tcl flow/imc_top/partition_derate.tcl
imc_top_route      := flow/imc_top/pre_grt.tcl flow/imc_top/post_grt.tcl flow/imc_top/partition_derate.tcl
imc_top_final      :=
imc_top_eco        := flow/common/eco.tcl flow/imc_top/eco_pre.tcl flow/imc_top/partition_derate.tcl \
                      checks/flat_reference.tcl checks/hierarchy.tcl checks/common.tcl \
                      checks/run_sta.sh checks/spef_stitch.py
imc_top_abstract   := flow/common/abstract.tcl

# ---------------------------------------------------------------------------
# Targets per level and stage
# ---------------------------------------------------------------------------
define flow_level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco
.PHONY: $(1)-abstract $(1)-report $(1)-report-final

$(1)-synth: $(2)
	$(FLOW_STAGE) $(1) synth $($(1)_synth)

$(1)-floorplan: $(1)-synth
	$(FLOW_STAGE) $(1) floorplan $($(1)_floorplan)

$(1)-place: $(1)-floorplan
	$(FLOW_STAGE) $(1) place $($(1)_place)

$(1)-cts: $(1)-place
	$(FLOW_STAGE) $(1) cts $($(1)_cts)

$(1)-route: $(1)-cts
	$(FLOW_STAGE) $(1) route $($(1)_route)

$(1)-final: $(1)-route
	$(FLOW_STAGE) $(1) final $($(1)_final)

$(1)-eco: $(1)-final
	$(FLOW_STAGE) $(1) eco $($(1)_eco)

$(1)-abstract: $(1)-$(3)
	$(FLOW_STAGE) $(1) abstract $($(1)_abstract)

$(1)-report: $(1)-place
	$(FLOW_REPORT) $(1) 3_place

$(1)-report-final: $(1)-final
	$(FLOW_REPORT) $(1) 6_final
endef

flow_source_stage = $(patsubst 3_place,place,$(patsubst 4_cts,cts,$(patsubst 6_final,final,$(FLOW_ABSTRACT_SOURCE))))

# The top reads the partition's abstract from synthesis on, and its own
# views come from its ECO
$(eval $(call flow_level,imc_lane,,$(flow_source_stage)))
$(eval $(call flow_level,imc_top,imc_lane-abstract,eco))

.PHONY: flow
flow: imc_top-abstract
