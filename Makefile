# ============================================================================
# Makefile: flow of both levels and the floorplan checks
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
NUM_CORES    ?= 6
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   := build/flow

.PHONY: all FORCE
all: place

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# ORFS
# ----------------------------------------------------------------------------

# The final report draws the layout, which needs no display.
export QT_QPA_PLATFORM ?= offscreen

# The platform overwrites DONT_USE_CELLS, so its list is repeated here with
# DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call orfs,BLOCK,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile -f $(CURDIR)/flow/lib/orfs.mk \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)' $(2)

# $(call script,BLOCK,SCRIPT,VARIABLES)
script = $(call orfs,$(1),flow-script FLOW_SCRIPT=$(CURDIR)/$(2) $(3))

# Stage results per block
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

bank_rtl := rtl/lsu_pkg.sv $(sort $(wildcard rtl/bank/*.sv rtl/mem/*.sv)) \
            $(filter-out %/lsu_clock_gate.sv,$(sort $(wildcard rtl/common/*.sv))) \
            flow/lib/lsu_clock_gate.v
top_rtl  := rtl/lsu_pkg.sv $(filter-out %/lsu_clock_gate.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/top/*.sv)) flow/lib/lsu_clock_gate.v

bank_abstract := $(FLOW_BUILD)/lsu_bank/abstract/lsu_bank.lef \
                 $(FLOW_BUILD)/lsu_bank/abstract/lsu_bank_slow.lib \
                 $(FLOW_BUILD)/lsu_bank/abstract/lsu_bank_fast.lib \
                 $(FLOW_BUILD)/lsu_bank/abstract/lsu_bank_typical.lib

lsu_bank_synth        := $(bank_rtl) flow/lsu_bank/config.mk constraints/lsu_bank.func.sdc \
                         flow/lib/orfs.mk
lsu_bank_floorplan    := $(addprefix flow/lsu_bank/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl) \
                         flow/lib/plan.tcl flow/lib/scan.tcl
lsu_bank_gplace       := flow/lsu_bank/place.tcl flow/lib/scan.tcl flow/lib/sram.tcl
lsu_bank_place        := flow/lib/supplies.tcl
lsu_bank_cts          := flow/lsu_bank/clock.tcl flow/lsu_bank/clock_repair.tcl flow/lib/clock.tcl
lsu_bank_grt          := flow/lsu_bank/config.mk
lsu_bank_route        := flow/lsu_bank/config.mk
lsu_bank_eco          := flow/lib/eco.tcl flow/lib/hold_mend.tcl
lsu_bank_final        := flow/lsu_bank/config.mk

lsu_cluster_synth     := $(top_rtl) flow/lsu_cluster/config.mk constraints/lsu_cluster.func.sdc \
                         flow/lib/orfs.mk $(bank_abstract)
lsu_cluster_floorplan := $(addprefix flow/lsu_cluster/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl) \
                         flow/lib/plan.tcl flow/lib/scan.tcl
lsu_cluster_gplace    := flow/lsu_cluster/place.tcl flow/lsu_cluster/io.tcl flow/lib/scan.tcl \
                         flow/lsu_cluster/strips.tcl flow/lsu_cluster/strips_remove.tcl
lsu_cluster_place     := flow/lib/supplies.tcl flow/lsu_cluster/resize.tcl
lsu_cluster_cts       := flow/lsu_cluster/clock.tcl flow/lsu_cluster/clock_repair.tcl \
                         flow/lsu_cluster/balance.tcl flow/lsu_cluster/bank_clock.tcl flow/lib/clock.tcl
lsu_cluster_grt       := flow/lsu_cluster/config.mk flow/lsu_cluster/grt_slivers.tcl \
                         flow/lsu_cluster/grt_slivers_remove.tcl
lsu_cluster_route     := flow/lsu_cluster/config.mk
lsu_cluster_eco       := flow/lib/eco.tcl flow/lib/hold_mend.tcl flow/lsu_cluster/eco_clock.tcl flow/lsu_cluster/balance.tcl \
                         flow/lsu_cluster/eco_estimate.tcl flow/lsu_cluster/eco_timing_estimate.tcl flow/lsu_cluster/eco_delay_move.tcl \
                         flow/lsu_cluster/eco_crossing_guides.tcl
lsu_cluster_final     := flow/lsu_cluster/config.mk flow/lsu_cluster/final.tcl

# Settings of one stage alone, which count in its signature. The repair
# after the tree and at global route keeps 80 ps of setup margin in the
# bank, the largest gap between the global-route estimate and extraction
# on one pick-loop endpoint in run R03.
lsu_bank_cts_args := SETUP_SLACK_MARGIN=80
lsu_bank_grt_args := SETUP_SLACK_MARGIN=80 SLEW_MARGIN=20 CAP_MARGIN=20

# Extracted wires put about 60 pins of the bank up to 12% over the slew
# limit that the estimates met in run R03, so slew and capacitance are
# repaired with 20% to spare.
lsu_bank_place_args    := SLEW_MARGIN=20 CAP_MARGIN=20
lsu_cluster_place_args := SLEW_MARGIN=20 CAP_MARGIN=20

# The top is routed globally in resistance-aware mode, which puts the
# clock tree's long nets on the upper layers: on the tree of run R25 the
# latest clock pin came 634 ps after the source instead of 768 ps, and the
# north strip's late leaves no longer decided setup and hold. In this mode
# the stage's own repair stops with GRT-0183 inside its incremental route
# (with or without the tree's non-default rules), so the stage repairs
# nothing, and slew, setup and hold are repaired on the routed database
# with extracted wires (the ECO rounds below). Run R25's stage repaired
# slew, setup and hold here, with flow/lsu_cluster/grt_repair.tcl, which
# stays in the tree for that run (commit 080fb11) and no longer runs.
# While the global router runs, the strips between each bank's blockage
# and its outline are blocked (flow/lsu_cluster/grt_slivers.tcl, taken out
# again by grt_slivers_remove.tcl before the database is written): the
# router's guides through them left one short at a bank edge after the
# route stage and after the first ECO round of run R27.
lsu_cluster_grt_args   := ENABLE_RESISTANCE_AWARE=1 SKIP_INCREMENTAL_REPAIR=1 \
                          PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/lsu_cluster/grt_slivers.tcl \
                          POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/lsu_cluster/grt_slivers_remove.tcl
lsu_cluster_cts_args   := SETUP_SLACK_MARGIN=50 SLEW_MARGIN=20 CAP_MARGIN=20
# Every top round guides the nets across a bank row over the bank on M7
# before its detailed route (eco_crossing_guides.tcl): the global router
# takes M7 over the banks as full and sends them round through a channel.
eco_guides := ECO_GUIDES_TCL=$(CURDIR)/flow/lsu_cluster/eco_crossing_guides.tcl ECO_GUIDE_MAX_PINS=8 ECO_GUIDE_COLUMN_NETS=4

# From the second round on, endpoints that the hold repair leaves under its
# margin get delay cells in front of their own pins (ECO_HOLD_MEND, as in
# the bank's round): on R34's second round, with the crossings routed
# straight, the repair stopped at -41.2 ps on u_write_station.fill_data[320]
# after 520 iterations (RSZ-0064).
eco_hold_mend := ECO_HOLD_MEND=1

lsu_cluster_eco_args   := $(eco_guides) ECO_RESISTANCE_AWARE=1 ECO_REROUTE_ALL=1 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=0 ECO_MAX_ITERATIONS=400 \
                          NUM_CORES=14 ECO_CLOCK_TCL=$(CURDIR)/flow/lsu_cluster/eco_clock.tcl \
                          ECO_TIMING_ESTIMATE_TCL=$(CURDIR)/flow/lsu_cluster/eco_timing_estimate.tcl \
                          CLOCK_BALANCE_ECO_PERCENTILE=85 CLOCK_BALANCE_ECO_STEP=22 ECO_DELAY_MOVE_DISTANCE=30

# Every top round first moves each hold delay cell whose nearest load lies
# more than 30 um away next to its loads (eco_delay_move.tcl): the tree
# stage's hold repair puts delay cells at the driving pin, and once global
# placement kept the logic in the spine, those at the issue ports drove the
# wire across the north bank row (run R32, up to -181.4 ps of setup at
# global route; -33.7 ps with the cells moved).

# The top's ECO stage is in its chain again. In run R12 its legalization
# moved cells by up to 19.5 um and the router stopped with DRT-1231; the
# stage now keeps unchanged cells in place. This OpenROAD build has no
# incremental detailed route, so its router passes over the whole die
# (37 minutes on four threads on the R13 top, about a whole route), which
# the top pays for the last misses that only the extracted wires show:
# leaves that the tree stage padded on estimates and that came out late
# (eco_clock.tcl), hold and setup within a few ps, and pins over the slew
# limit.

# The top's detailed routing took 82 minutes on six threads (run R10b), so
# its route stage runs on ten threads and its ECO rounds, whose router
# passes over the whole die in each of six rounds (40 minutes a round on
# ten threads in run R25), on fourteen; each count is fixed here so that a
# rerun repeats.
lsu_cluster_route_args := NUM_CORES=10

# The top's GDS takes the routed bank's layout for every bank instance.
lsu_cluster_final_args := ADDITIONAL_GDS=$(CURDIR)/$(call results,lsu_bank)/6_final.gds

# The top's hold repair at global route (run R10) stalled at -162 ps on a
# scan path after 570 iterations, when global-route wires spread the
# arrivals of its clock tree to 352 ps. With the leaves padded to one
# insertion (flow/lsu_cluster/balance.tcl) the top repairs at global route
# again, slew and capacitance included, and on the routed database with a
# bound on the iterations.

# The repair on the routed database keeps 10 ps of setup and hold, the
# hold figure because flat timing reads block hold a few ps worse. Since the
# allocation inputs take a 1,000 ps top part, the round's hold repair
# leaves them short, and ECO_HOLD_MEND puts delay cells in front of them.
# Paths from and to the bank's ports keep 20 ps of hold: the bank clock
# pins may sit 15 ps off their latency targets, which the bank's port hold
# slack must cover (make clock-targets), and the extraction after the round
# read the allocation inputs 3.4 ps worse than the round did in run R22
# (11.5 ps against 8.1 ps at FF).
lsu_bank_eco_args := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=0 ECO_HOLD_MEND=1 \
                     ECO_HOLD_PORT_MARGIN=20

# ORFS steps of each stage
synth_steps     := do-yosys-canonicalize do-yosys do-1_synth
floorplan_steps := do-floorplan
gplace_steps    := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
place_steps     := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
cts_steps       := do-4_1_cts do-4_cts
grt_steps       := do-5_1_grt
route_steps     := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
eco_steps       := flow-script FLOW_SCRIPT=$(CURDIR)/flow/lib/eco.tcl
final_steps     := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs, the settings or the stage
# before it changes. Its .sig file keeps its date while the content hash
# stays the same.
SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE) $(shell yosys -V) $(shell openroad -version 2>/dev/null)

# $(call stage,BLOCK,STAGE,PREVIOUS)
define stage
$(FLOW_BUILD)/$(1)/$(2).sig: FORCE
	@flow/lib/signature.sh $$@ '$$(SETTINGS)$(if $($(1)_$(2)_args), $($(1)_$(2)_args))' $($(1)_$(2))

$(FLOW_BUILD)/$(1)/$(2).done: $(FLOW_BUILD)/$(1)/$(2).sig $(if $(3),$(FLOW_BUILD)/$(1)/$(3).done)
	$(call orfs,$(1),$($(2)_steps) $($(1)_$(2)_args))
	$(call script,$(1),flow/lib/report.tcl,STAGE=$(2))
	touch $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(FLOW_BUILD)/$(1)/$(2).done
endef

$(eval $(call stage,lsu_bank,synth,))
$(eval $(call stage,lsu_bank,floorplan,synth))
$(eval $(call stage,lsu_bank,gplace,floorplan))
$(eval $(call stage,lsu_bank,place,gplace))
$(eval $(call stage,lsu_bank,cts,place))
$(eval $(call stage,lsu_bank,grt,cts))
$(eval $(call stage,lsu_bank,route,grt))
$(eval $(call stage,lsu_bank,eco,route))
$(eval $(call stage,lsu_bank,final,eco))
$(eval $(call stage,lsu_cluster,synth,))
$(eval $(call stage,lsu_cluster,floorplan,synth))
$(eval $(call stage,lsu_cluster,gplace,floorplan))
$(eval $(call stage,lsu_cluster,place,gplace))
$(eval $(call stage,lsu_cluster,cts,place))
$(eval $(call stage,lsu_cluster,grt,cts))
$(eval $(call stage,lsu_cluster,route,grt))
$(eval $(call stage,lsu_cluster,eco,route))
$(eval $(call stage,lsu_cluster,final,eco8))

# Second ECO round of the top: the repair alone, with strong drivers on
# the nets over the slew limit (eco_slew.tcl), on the first round's routed
# database and its extraction (the first round's own report), run by
# flow/lib/eco.tcl as it is, in a work folder of its own. Its slew repair
# keeps no margin: with 10%, repair_design put one buffer on a long net
# that it read without wire, and sign-off found that buffer at 566 ps and
# 23.4 fF (limits 320 ps and 23.0 fF) and its load at 600 ps. Its result
# becomes the top's routed database. In run R16 the first round's repair
# read the wires of the nets that its clock step had changed from no
# extraction at all, and its router then left -16.1 ps of hold at FF.
#
# The strong driver is a BUFx12f. In run R26 a BUFx6f in its place left
# the second round's router with as many markers (1,634 against 1,604),
# so the width is not what stopped that round.
#
# Every round of the top routes the whole design afresh from its guides
# (ECO_REROUTE_ALL in flow/lib/eco.tcl). The router passes over the whole
# die in any case, and in run R26 the second round's router, which kept the
# unchanged nets' wires, stalled at about 1,600 markers for 60 iterations
# (four hours), where the route stage from guides had ended with none.
eco_slew_buffer := BUFx12f_ASAP7_75t_R

# From the second round on, the slew step also copies the enable logic of a
# clock gate next to the gate where its enable path starts near the gate
# and its logic lies more than 40 um away (eco_gate_enable.tcl): the lanes'
# strip gates, whose enables came down from an issue-valid port in the
# strip to logic in the spine and back up.
eco2_home    := $(FLOW_BUILD)/lsu_cluster/eco2
eco2_results := $(eco2_home)/results/asap7/lsu_cluster/base
lsu_cluster_eco2      := flow/lib/eco.tcl flow/lib/hold_mend.tcl flow/lsu_cluster/eco_slew.tcl flow/lsu_cluster/eco_estimate.tcl \
                         flow/lsu_cluster/eco_timing_estimate.tcl flow/lsu_cluster/eco_gate_enable.tcl flow/lsu_cluster/eco_delay_move.tcl \
                         flow/lsu_cluster/eco_crossing_guides.tcl
lsu_cluster_eco2_args := $(eco_guides) $(eco_hold_mend) ECO_RESISTANCE_AWARE=1 ECO_REROUTE_ALL=1 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=0 ECO_MAX_ITERATIONS=400 \
                         NUM_CORES=14 ECO_CLOCK_TCL=$(CURDIR)/flow/lsu_cluster/eco_slew.tcl \
                         ECO_TIMING_ESTIMATE_TCL=$(CURDIR)/flow/lsu_cluster/eco_timing_estimate.tcl \
                         ECO_SLEW_BUFFER=$(eco_slew_buffer) ECO_GATE_ENABLE_DISTANCE=40 ECO_DELAY_MOVE_DISTANCE=30

$(FLOW_BUILD)/lsu_cluster/eco2.sig: FORCE
	@flow/lib/signature.sh $@ '$(SETTINGS) $(lsu_cluster_eco2_args)' $(lsu_cluster_eco2)

# The first round's result, copied once after each first round
$(eco2_results)/5_3_fillcell.odb: $(FLOW_BUILD)/lsu_cluster/eco.done
	mkdir -p $(eco2_results) $(eco2_home)/reports/asap7/lsu_cluster/base
	cp $(call results,lsu_cluster)/5_route.sdc $(eco2_results)/5_route.sdc
	cp $(FLOW_BUILD)/lsu_cluster/reports/eco.spef $(eco2_home)/reports/route.spef
	cp $(FLOW_BUILD)/lsu_cluster/reports/asap7/lsu_cluster/base/5_route_drc.rpt \
	   $(eco2_home)/reports/asap7/lsu_cluster/base/5_route_drc.rpt
	cp $(call results,lsu_cluster)/5_route.odb $@.tmp
	mv $@.tmp $@

$(FLOW_BUILD)/lsu_cluster/eco2.done: $(FLOW_BUILD)/lsu_cluster/eco2.sig $(eco2_results)/5_3_fillcell.odb
	$(call orfs,lsu_cluster,$(eco_steps) $(lsu_cluster_eco2_args) WORK_HOME=$(CURDIR)/$(eco2_home))
	$(call script,lsu_cluster,flow/lib/report.tcl,STAGE=eco WORK_HOME=$(CURDIR)/$(eco2_home))
	cp $(eco2_results)/5_route.odb $(call results,lsu_cluster)/5_route.odb
	touch $@

.PHONY: eco2-lsu_cluster
eco2-lsu_cluster: $(FLOW_BUILD)/lsu_cluster/eco2.done

# Later ECO rounds of the top, each on the routed database and extraction
# of the round before it, in a work folder of its own
# $(call eco_round,ROUND,PREVIOUS)
define eco_round
$(1)_home    := $(FLOW_BUILD)/lsu_cluster/$(1)
$(1)_results := $$($(1)_home)/results/asap7/lsu_cluster/base

$(FLOW_BUILD)/lsu_cluster/$(1).sig: FORCE
	@flow/lib/signature.sh $$@ '$$(SETTINGS) $$(lsu_cluster_$(1)_args)' $$(lsu_cluster_$(1))

$$($(1)_results)/5_3_fillcell.odb: $(FLOW_BUILD)/lsu_cluster/$(2).done
	mkdir -p $$($(1)_results) $$($(1)_home)/reports/asap7/lsu_cluster/base
	cp $$($(2)_results)/5_route.sdc $$($(1)_results)/5_route.sdc
	cp $$($(2)_home)/reports/eco.spef $$($(1)_home)/reports/route.spef
	cp $(FLOW_BUILD)/lsu_cluster/reports/asap7/lsu_cluster/base/5_route_drc.rpt \
	   $$($(1)_home)/reports/asap7/lsu_cluster/base/5_route_drc.rpt
	cp $$($(2)_results)/5_route.odb $$@.tmp
	mv $$@.tmp $$@

$(FLOW_BUILD)/lsu_cluster/$(1).done: $(FLOW_BUILD)/lsu_cluster/$(1).sig $$($(1)_results)/5_3_fillcell.odb
	$$(call orfs,lsu_cluster,$$(eco_steps) $$(lsu_cluster_$(1)_args) WORK_HOME=$$(CURDIR)/$$($(1)_home)) \
	  || { test -f $$($(1)_results)/eco_kept_failed && \
	       $$(call orfs,lsu_cluster,$$(eco_steps) $$(filter-out ECO_ROUTE_KEPT_ITERATIONS=%,$$(lsu_cluster_$(1)_args)) \
	         WORK_HOME=$$(CURDIR)/$$($(1)_home)); }
	$$(call script,lsu_cluster,flow/lib/report.tcl,STAGE=eco WORK_HOME=$$(CURDIR)/$$($(1)_home))
	cp $$($(1)_results)/5_route.odb $$(call results,lsu_cluster)/5_route.odb
	touch $$@

.PHONY: $(1)-lsu_cluster
$(1)-lsu_cluster: $(FLOW_BUILD)/lsu_cluster/$(1).done
endef

# A round may first route with the wires of every net that it did not change
# kept, for at most ECO_ROUTE_KEPT_ITERATIONS iterations (flow/lib/eco.tcl).
# Where markers remain after them, the round stops and leaves
# eco_kept_failed in its results folder, and the recipe above runs it again
# without the try, so that it routes the whole design afresh from its
# guides in a session of its own. No top round uses the try: on the R33
# top, a third round that had changed 87 nets went from 3,371 violations
# after the first iteration to 822 that stayed from the fourth iteration
# to the last (21 in all, 23 minutes), 456 of them shorts on M6 and M7.

# The rounds after the second keep their names from the chain of six
# rounds that release 1.1 ran (eco3 and eco5 were the third and fifth).
# From run R33 the chain is eco, eco2, eco4 and eco6: each round routes the
# whole top afresh (about 50 minutes on fourteen threads), the fourth
# round's step includes the third's slew step, and the sixth round repeats
# the fourth's repair after its clock step, as the fifth did.

# Fourth round: the slew step of the second round and the repair with the
# terms by which flat timing of run R16 differed from the top's at the bank
# edge (eco_flat.tcl), the bank views' early arcs and their setup at
# u_bank6 and u_bank7, where flat timing read up to 79 ps less slack than
# the top. Hold keeps 5 ps, the part of the R16 miss that the derate alone
# left.
lsu_cluster_eco_flat := flow/lib/eco.tcl flow/lib/hold_mend.tcl flow/lsu_cluster/eco_slew.tcl flow/lsu_cluster/eco_flat.tcl \
                        flow/lsu_cluster/eco_estimate.tcl flow/lsu_cluster/eco_timing_estimate.tcl flow/lsu_cluster/eco_delay_move.tcl \
                        flow/lsu_cluster/eco_gate_enable.tcl flow/lsu_cluster/eco_crossing_guides.tcl
lsu_cluster_eco_flat_args := $(eco_guides) $(eco_hold_mend) ECO_RESISTANCE_AWARE=1 ECO_REROUTE_ALL=1 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=0 ECO_MAX_ITERATIONS=400 \
                             NUM_CORES=14 ECO_CLOCK_TCL=$(CURDIR)/flow/lsu_cluster/eco_flat.tcl \
                             ECO_TIMING_ESTIMATE_TCL=$(CURDIR)/flow/lsu_cluster/eco_timing_estimate.tcl \
                             ECO_SLEW_BUFFER=$(eco_slew_buffer) ECO_GATE_ENABLE_DISTANCE=40 ECO_DELAY_MOVE_DISTANCE=30 ECO_BANK_EARLY_DERATE=0.905 \
                             ECO_BANK_SETUP_UNCERTAINTY=u_bank6:105,u_bank7:105
lsu_cluster_eco4      := $(lsu_cluster_eco_flat)
lsu_cluster_eco4_args := $(lsu_cluster_eco_flat_args)
$(eval $(call eco_round,eco4,eco2))

# Sixth round: the bank clock pins brought to their latency targets at SS
# and FF (eco_bank_pins.tcl), from make clock-targets on the fourth round's
# routed database, then the repair of the fourth round. The first round
# pads early bank pins at SS alone, and on run R19 two banks that it left
# within 15 ps at SS were 23.3 and 25.8 ps early at FF.
eco6_clocks := $(FLOW_BUILD)/lsu_cluster/eco6/clocks
lsu_cluster_eco6      := $(lsu_cluster_eco_flat) flow/lsu_cluster/eco_bank_pins.tcl \
                         scripts/report_port_clocks_targets.py
lsu_cluster_eco6_args := $(subst eco_flat.tcl,eco_bank_pins.tcl,$(lsu_cluster_eco_flat_args)) \
                         ECO_BANK_CLOCKS=$(CURDIR)/$(eco6_clocks) CLOCK_TOLERANCE_PS=$(CLOCK_TOLERANCE_PS) ECO_BANK_PIN_GUARD=3
$(eval $(call eco_round,eco6,eco4))

$(eco6_clocks)/lsu_cluster.fast.txt: $(FLOW_BUILD)/lsu_cluster/eco4.done $(FLOW_BUILD)/lsu_bank/final.done \
                                     scripts/report_port_clocks.tcl scripts/report_port_clocks_session.tcl
	$(MAKE) --no-print-directory port-clocks-lsu_cluster port-clocks-lsu_bank CLOCK_DIR=$(eco6_clocks) \
	  TOP_CLOCK_ODB=$(eco4_results)/5_route.odb TOP_CLOCK_SPEF=$(eco4_home)/reports/eco.spef

$(FLOW_BUILD)/lsu_cluster/eco6.done: $(eco6_clocks)/lsu_cluster.fast.txt

# Eighth round: repeaters half way along long nets whose far pins read
# over 92% of the slew limit on the sixth round's extraction, and strong
# drivers on the other such nets (eco_repeat.tcl), then the repair of the
# fourth round with 10 ps of hold. The sixth round of run R35 left three
# pins over the limit at SS: a BUFx12f that the slew step had put there
# drove 156 um of wire, and two nets that its repair had timed on
# estimates read 321.9 and 320.3 ps once routed. It repaired hold to
# +5.4 ps and read -7.6 ps after its router had routed the whole top
# afresh, so the margins cover that move. The round routes the whole top
# afresh as well: with the wires of every unchanged net kept, this round's
# router stayed at 566 markers from its 14th to its 24th iteration, shorts
# and spacing between the clock gates' root nets and the supply rails on
# M1 and M2, as in run R26.
lsu_cluster_eco8      := $(lsu_cluster_eco_flat) flow/lsu_cluster/eco_repeat.tcl
lsu_cluster_eco8_args := $(subst ECO_HOLD_MARGIN=5,ECO_HOLD_MARGIN=10,$(subst eco_flat.tcl,eco_repeat.tcl,$(lsu_cluster_eco_flat_args))) \
                         ECO_REPEAT_MARGIN=8 ECO_REPEAT_DISTANCE=40 ECO_REPEAT_CLEARANCE=2
$(eval $(call eco_round,eco8,eco6))

# The top reads the bank through its abstract.
$(FLOW_BUILD)/lsu_cluster/synth.sig: $(bank_abstract)

.PHONY: synth floorplan place
synth:     synth-lsu_bank synth-lsu_cluster
floorplan: floorplan-lsu_bank floorplan-lsu_cluster
place:     place-lsu_bank place-lsu_cluster

# ----------------------------------------------------------------------------
# Bank abstract
# ----------------------------------------------------------------------------

# One session for each corner, so that each view keeps its own clock-to-output.
$(bank_abstract) &: $(FLOW_BUILD)/lsu_bank/final.done flow/lib/abstract.tcl
	$(call script,lsu_bank,flow/lib/abstract.tcl,CORNERS=slow BANK_ABSTRACT=1)
	$(call script,lsu_bank,flow/lib/abstract.tcl,CORNERS=fast BANK_ABSTRACT=1)
	$(call script,lsu_bank,flow/lib/abstract.tcl,CORNERS=typical BANK_ABSTRACT=1)

.PHONY: abstract-lsu_bank abstract-placed-lsu_bank
abstract-lsu_bank: $(bank_abstract)

# Continuous integration synthesizes the top without routing the bank, from
# views of the placed bank in the same place. Make is then told not to
# remake the views: make -o FILE for each of $(bank_abstract).
abstract-placed-lsu_bank: $(FLOW_BUILD)/lsu_bank/place.done flow/lib/abstract.tcl
	$(foreach corner,slow fast typical,$(call script,lsu_bank,flow/lib/abstract.tcl,CORNERS=$(corner) BANK_ABSTRACT=1 ABSTRACT_PLACED=1);)

# ----------------------------------------------------------------------------
# Queue depth
# ----------------------------------------------------------------------------

# Synthesis alone at another QUEUE_ENTRIES, in a variant folder of its own
.PHONY: synth-queue
synth-queue:
	test -n "$(QUEUE_ENTRIES)" || { echo "synth-queue: set QUEUE_ENTRIES"; exit 1; }
	$(call orfs,lsu_bank,FLOW_VARIANT=queue$(QUEUE_ENTRIES) \
	  VERILOG_TOP_PARAMS='QUEUE_ENTRIES $(QUEUE_ENTRIES)' do-yosys-canonicalize do-yosys)
	grep -E "Chip area|cells$$" \
	  $(FLOW_BUILD)/lsu_bank/reports/asap7/lsu_bank/queue$(QUEUE_ENTRIES)/synth_stat.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI: the bank through global placement, failing on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply
.PHONY: ci-place
ci-place: $(FLOW_BUILD)/lsu_bank/gplace.done
	$(call script,lsu_bank,flow/lib/ci_check.tcl,STAGE=gplace)

# Floorplan and scan targets of a placed level
.PHONY: check-floorplan
check-floorplan: check-floorplan-lsu_bank check-floorplan-lsu_cluster
check-floorplan-%: $(FLOW_BUILD)/%/place.done FORCE
	$(call script,$*,scripts/check_floorplan.py,CHECK_ODB=$(CURDIR)/$(call results,$*)/3_place.odb \
	  BANK_ODB=$(CURDIR)/$(call results,lsu_bank)/3_place.odb)

# The same check on a placed bank that tests/cases/floorplan_bad.tcl has
# damaged must fail, and must name each fault.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(FLOW_BUILD)/lsu_bank/place.done
	$(call script,lsu_bank,tests/cases/floorplan_bad.tcl,BAD_ODB=$(CURDIR)/$(FLOW_BUILD)/lsu_bank/bad.odb)
	if $(call script,lsu_bank,scripts/check_floorplan.py,CHECK_ODB=$(CURDIR)/$(FLOW_BUILD)/lsu_bank/bad.odb) \
	     > $(FLOW_BUILD)/lsu_bank/bad.log 2>&1; then \
	  echo "check-floorplan-bad: the damaged bank passed"; exit 1; \
	fi
	for fault in "pin side" "macro orientation" "scan chain" "keep-out"; do \
	  grep -q "FAIL $$fault" $(FLOW_BUILD)/lsu_bank/bad.log \
	    || { echo "check-floorplan-bad: missed $$fault"; exit 1; }; \
	done
	echo "check-floorplan-bad: every fault was caught"

# SLVT share of the placed cells
.PHONY: check-vt
check-vt: check-vt-lsu_bank check-vt-lsu_cluster
check-vt-%: $(FLOW_BUILD)/%/place.done FORCE
	$(call script,$*,scripts/check_vt_mix.py,CHECK_ODB=$(CURDIR)/$(call results,$*)/3_place.odb)

# Layout pictures, drawn without a display
.PHONY: images
images: $(FLOW_BUILD)/lsu_bank/place.done $(FLOW_BUILD)/lsu_cluster/place.done
	QT_QPA_PLATFORM=offscreen $(call script,lsu_bank,flow/lib/image.tcl, \
	  IMAGE=$(CURDIR)/$(FLOW_BUILD)/lsu_bank_placed.png IMAGE_WIDTH=1600)
	QT_QPA_PLATFORM=offscreen $(call script,lsu_cluster,flow/lib/image.tcl, \
	  IMAGE=$(CURDIR)/$(FLOW_BUILD)/lsu_cluster_placed.png IMAGE_WIDTH=3000)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, then the sign-off command on each and the own checks of
# the routed levels. Every part runs, and any failure fails the target.
SIGNOFF_CORES ?= 8
OWN_CHECKS    := scan-shift flat-timing port-clocks-lsu_bank port-clocks-lsu_cluster \
                 clock-targets budgets ir-split

.PHONY: signoff
signoff: $(FLOW_BUILD)/lsu_bank/final.done $(bank_abstract) $(FLOW_BUILD)/lsu_cluster/final.done
	status=0; \
	signoff run signoff/lsu_bank.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/lsu_cluster.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

# Pictures of the final layouts, for the README
.PHONY: images-final
images-final: $(FLOW_BUILD)/lsu_bank/final.done $(FLOW_BUILD)/lsu_cluster/final.done
	QT_QPA_PLATFORM=offscreen $(call script,lsu_bank,flow/lib/image.tcl, \
	  IMAGE=$(CURDIR)/$(FLOW_BUILD)/lsu_bank_final.png IMAGE_WIDTH=1600 IMAGE_STAGE=6_final)
	QT_QPA_PLATFORM=offscreen $(call script,lsu_cluster,flow/lib/image.tcl, \
	  IMAGE=$(CURDIR)/$(FLOW_BUILD)/lsu_cluster_final.png IMAGE_WIDTH=3000 IMAGE_STAGE=6_final)

FORCE:
