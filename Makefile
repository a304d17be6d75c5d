FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PROJECT_ROOT := $(CURDIR)
STAGE := flow/scripts/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL_fhc_top := $(sort $(wildcard rtl/*.sv))
RTL_fhc_lane := rtl/fhc_pkg.sv rtl/fhc_sync.sv rtl/fhc_reset_sync.sv rtl/fhc_clock_gate.sv rtl/fhc_ring_node.sv \
  rtl/fhc_cfg_handshake.sv rtl/fhc_status_capture.sv $(sort $(wildcard rtl/fhc_lane*.sv))

export FLOW_HOME PROJECT_ROOT THREADS

.PHONY: all views test test-model test-function test-flow lane top synth-lane synth-top place-lane place-top cts-lane cts-top route-lane route-top gds-lane views-lane signoff clean

all: place-lane place-top

# synthesis by OpenROAD-flow-scripts, one level at a time
define synthesis
build/$(1)/synth.v: $(RTL_$(1)) flow/$(1)/config.mk flow/scripts/synthesize.sh
	$(STAGE) $$@ build/$(1)/logs/1_synth.log $(RTL_$(1)) flow/scripts/synthesize.sh flow/$(1)/config.mk -- \
	  env THREADS=$(THREADS) flow/scripts/synthesize.sh $(1)
endef
$(eval $(call synthesis,fhc_lane))
$(eval $(call synthesis,fhc_top))

# the partition's views for the top: abstract, one timing view per corner in a session each, and
# the mean clock insertion. views_place (placed partition, ideal clocks) serve the top's floorplan
# and placement, views (routed partition) the top's tree and routing, sign-off and the project's
# own checks.
define views
build/fhc_lane/$(1)/fhc_lane_%.lib: build/fhc_lane/$(2) flow/fhc_lane/views.tcl flow/scripts/clock_arrival.tcl flow/scripts/abstract_cutouts.py flow/scripts/early_view.py constraints/fhc_lane.func.sdc
	$$(STAGE) $$@ build/fhc_lane/logs/$(1)_$$*.log $$^ -- \
	  env LEVEL=fhc_lane VIEW_CORNER=$$* VIEW_SOURCE=$(2) VIEW_DIR=$(1) $$(OPENROAD) flow/fhc_lane/views.tcl
build/fhc_lane/$(1)/fhc_lane.lef: build/fhc_lane/$(1)/fhc_lane_slow.lib
build/fhc_lane/$(1)/early/fhc_lane_%.lib: build/fhc_lane/$(1)/fhc_lane_%.lib
	test -f $$@
endef
$(eval $(call views,views_place,5_place.odb))
$(eval $(call views,views,routed.odb))
LANE_VIEWS_PLACE := build/fhc_lane/views_place/fhc_lane.lef build/fhc_lane/views_place/fhc_lane_slow.lib build/fhc_lane/views_place/fhc_lane_fast.lib
LANE_VIEWS_FINAL := build/fhc_lane/views/fhc_lane_slow.lib build/fhc_lane/views/fhc_lane_typical.lib build/fhc_lane/views/fhc_lane_fast.lib \
  build/fhc_lane/views/early/fhc_lane_slow.lib build/fhc_lane/views/early/fhc_lane_fast.lib

# the project's own stages, one database each
define stage
build/$(1)/$(2): $(3) flow/$(1)/$(4).tcl flow/scripts/platform.tcl $(5)
	$(STAGE) $$@ build/$(1)/logs/$(basename $(2)).log $(3) flow/$(1)/$(4).tcl flow/scripts/platform.tcl $(5) -- \
	  env LEVEL=$(1) $(6) $(OPENROAD) flow/$(1)/$(4).tcl
endef
$(eval $(call stage,fhc_lane,2_floorplan.odb,build/fhc_lane/synth.v,floorplan,))
$(eval $(call stage,fhc_lane,3_pdn.odb,build/fhc_lane/2_floorplan.odb,pdn,))
$(eval $(call stage,fhc_lane,5_place.odb,build/fhc_lane/4_scan.odb,place,flow/scripts/scan_stitch.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl rtl/fhc_pkg.sv constraints/fhc_lane.func.sdc))

$(eval $(call stage,fhc_top,2_floorplan.odb,build/fhc_top/synth.v $(LANE_VIEWS_PLACE),floorplan,,LANE_VIEWS=views_place))
$(eval $(call stage,fhc_top,3_pdn.odb,build/fhc_top/2_floorplan.odb,pdn,))
$(eval $(call stage,fhc_top,5_place.odb,build/fhc_top/4_scan.odb,place,flow/scripts/scan_stitch.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl rtl/fhc_pkg.sv constraints/fhc_top.func.sdc $(LANE_VIEWS_PLACE),LANE_VIEWS=views_place))

# The top's tree and routing read the routed partition's views: balanced to the views after the
# partition's tree, whose core insertion read 6.6 ps over the routed one's, the partition's
# registers came early against the top's.
$(eval $(call stage,fhc_top,6_cts.odb,build/fhc_top/5_place.odb,cts,flow/scripts/port_skew.tcl flow/scripts/shift_hold.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl flow/scripts/clock_arrival.tcl constraints/fhc_top.func.sdc constraints/fhc_top.shift.sdc $(LANE_VIEWS_FINAL),LANE_VIEWS=views))
$(eval $(call stage,fhc_top,7_grt.odb,build/fhc_top/6_cts.odb,grt,flow/scripts/global_route.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_groups.tcl flow/scripts/shift_hold.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl constraints/fhc_top.func.sdc constraints/fhc_top.shift.sdc $(LANE_VIEWS_FINAL),LANE_VIEWS=views))
$(eval $(call stage,fhc_top,8_drt.odb,build/fhc_top/7_grt.odb,route,flow/scripts/route.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl constraints/fhc_top.func.sdc $(LANE_VIEWS_FINAL),LANE_VIEWS=views))
# routing repair (the nets of the detailed route's last markers routed again) and fill: the routed database
$(eval $(call stage,fhc_top,routed.odb,build/fhc_top/8_drt.odb,eco,flow/scripts/eco_route.tcl flow/scripts/threshold_swaps.tcl flow/scripts/clock_trim.tcl flow/scripts/clock_groups.tcl flow/scripts/clock_arrival.tcl flow/scripts/local_route.tcl flow/scripts/eco_finish.tcl flow/scripts/hold_endpoints.tcl flow/scripts/extract.tcl flow/scripts/shift_report.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl constraints/fhc_top.func.sdc constraints/fhc_top.shift.sdc $(LANE_VIEWS_FINAL),LANE_VIEWS=views))
build/fhc_top/routed.gds: build/fhc_lane/routed.gds build/fhc_lane/views/fhc_lane.lef

$(eval $(call stage,fhc_lane,6_cts.odb,build/fhc_lane/5_place.odb,cts,flow/scripts/shift_hold.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl constraints/fhc_lane.func.sdc constraints/fhc_lane.shift.sdc))
$(eval $(call stage,fhc_lane,7_grt.odb,build/fhc_lane/6_cts.odb,grt,flow/scripts/global_route.tcl flow/scripts/shift_hold.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl constraints/fhc_lane.func.sdc constraints/fhc_lane.shift.sdc))
$(eval $(call stage,fhc_lane,8_drt.odb,build/fhc_lane/7_grt.odb,route,flow/scripts/route.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl constraints/fhc_lane.func.sdc))
# routing repair (the nets of the detailed route's last markers routed again) and fill: the routed database
$(eval $(call stage,fhc_lane,routed.odb,build/fhc_lane/8_drt.odb,eco,flow/scripts/eco_route.tcl flow/scripts/threshold_swaps.tcl flow/scripts/local_route.tcl flow/scripts/eco_finish.tcl flow/scripts/hold_endpoints.tcl flow/scripts/extract.tcl flow/scripts/shift_report.tcl flow/scripts/report_stage.tcl flow/scripts/dont_use.tcl constraints/fhc_lane.func.sdc constraints/fhc_lane.shift.sdc))

build/%/routed.gds: build/%/routed.odb flow/scripts/stream.sh
	$(STAGE) $@ build/$*/logs/stream.log build/$*/routed.odb flow/scripts/stream.sh -- flow/scripts/stream.sh $*

build/%/4_scan.odb: build/%/3_pdn.odb flow/scripts/scan_swap.tcl
	$(STAGE) $@ build/$*/logs/4_scan.log $^ -- env LEVEL=$* $(OPENROAD) flow/scripts/scan_swap.tcl

synth-lane: build/fhc_lane/synth.v
place-lane: build/fhc_lane/5_place.odb
cts-lane: build/fhc_lane/6_cts.odb
route-lane: build/fhc_lane/routed.odb
gds-lane: build/fhc_lane/routed.gds
synth-top: build/fhc_top/synth.v
place-top: build/fhc_top/5_place.odb
cts-top: build/fhc_top/6_cts.odb
route-top: build/fhc_top/routed.odb
views-lane: $(LANE_VIEWS_FINAL)

# the hand-off views for chip integration, after make signoff: GDS, LEF, Liberty, netlists, SPEF
# and the sign-off constraints of both levels, listed in build/views/MANIFEST
views: build/fhc_lane/routed.gds build/fhc_top/routed.gds $(LANE_VIEWS_FINAL) build/fhc_lane/views/fhc_lane.lef
	flow/scripts/handoff_views.sh

# the Gray-bus spread table of the eight lane instances, which runs/ keeps
.PHONY: gray-table
gray-table: build/fhc_top/routed.gds build/fhc_lane/routed.gds
	env GRAY_LEVEL=fhc_top GRAY_TABLE=runs/gray_spread.rst sta -no_splash -exit tests/gray_spread.tcl

clean:
	rm -rf build/fhc_lane build/fhc_top

# the README's test command, run by CI: model, benches and mutants on both levels, the
# partition's flow through placement with its early sign-off and floorplan checks, and the
# top's early sign-off on its netlist, and the RTL registers' names through synthesis
SIGNOFF_CI := build/ci
test: test-model test-function test-flow

test-model:
	PYTHONPATH=model python3 -m pytest -q model/tests

test-function:
	signoff run signoff/fhc_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/fhc_lane -j $(THREADS)
	signoff run signoff/fhc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/fhc_top -j $(THREADS)
	tests/pointer_steps_fails.sh

test-flow: build/fhc_lane/5_place.odb $(LANE_VIEWS_PLACE) build/fhc_top/synth.v
	signoff run signoff/fhc_lane.toml --early build/fhc_lane/5_place.odb --out $(SIGNOFF_CI)/fhc_lane.early -j $(THREADS)
	signoff run signoff/fhc_top.toml --early build/fhc_top/synth.v --out $(SIGNOFF_CI)/fhc_top.early -j $(THREADS)
	env LEVEL=fhc_lane CHECK_DB=build/fhc_lane/5_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl
	tests/floorplan_check_fails.sh
	tests/early_view_fails.sh
	tests/merge_spef_check.sh
	tests/register_partners.sh
	tests/shift_sync_hold_fails.sh

# the whole sign-off: every level to GDS, the sign-off command on the partition and then the top,
# and the project's own checks; it goes on past a failure and ends with the verdicts
signoff:
	$(MAKE) build/fhc_lane/routed.gds $(LANE_VIEWS_FINAL) build/fhc_top/routed.gds
	status=0; \
	signoff run signoff/fhc_lane.toml -j $(THREADS) || status=1; \
	signoff run signoff/fhc_top.toml -j $(THREADS) || status=1; \
	flow/scripts/own_checks.sh || status=1; \
	exit $$status
