FLOW_THREADS ?= 4
FLOW_MODES := func shift capture
FLOW_SRAMS := fakeram_256x64 fakeram_32x46 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64
FLOW_ROUTE_THREADS ?= $(FLOW_THREADS)

# The final database takes the routed round that each level's threshold swaps start from. On slice-10 the routed
# repair's new route of every net took setup from -64.5 ps to -186.6 ps, and swaps on it stayed at -86.3 ps, while
# swaps on the first detailed route reached -44.7 ps with hold at +3.8 ps, so the slice's takes that route.
# Top-19's first detailed route read -2.6 ps of setup and -1.4 ps of hold, which the swaps took to +15.5 and
# +1.0 ps without a repair round, so the top's takes its first route as well.
FLOW_ROUTED_svc_slice := 5_route
FLOW_ROUTED_svc_top := 5_route
# Slack that the threshold swaps aim for at setup and hold, in ps. The top's sign-off counts its port budgets from
# the reference pin with the derate on the whole latency, and read setup 7.7 ps below the flow's own figure on
# top-17g, so the top aims higher. The sign-off command's notes on closing give hold inside a block as 4 to 6 ps
# worse in flat timing than alone, so the slice aims at 6 ps of hold.
# The top's swaps aim at 10 ps of hold: top-20's sign-off read hold 6.4 ps below the flow's own figure on its scan
# inputs, whose budget counts from a reference pin some 580 ps down the tree at FF (-3.1 ps against +3.3 ps).
FLOW_VT_TARGETS_svc_slice := 5 6
FLOW_VT_TARGETS_svc_top := 12 10
# hold target (ps) of the patch stage's buffers, and whether it buffers nets over their slew or capacitance limit
# (1) or only lists them (0). Slice-13's patch route of two scan enable nets of 121 and 74 loads, split by slew
# buffers in the cache, and ten hold buffers ended 64 iterations with 107 spacing violations, twice; this pass's
# final databases therefore take the swaps alone, with buffers only before endpoints under 0 ps of hold.
FLOW_PATCH_HOLD_svc_slice := 0
FLOW_PATCH_HOLD_svc_top := 0
FLOW_PATCH_SLEW_svc_slice := 0
FLOW_PATCH_SLEW_svc_top := 0
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_KIT_LIBS := $(FLOW_KIT)/lib/NLDM
FLOW_TECH_LEF := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,L R SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

flow_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
flow_period = $(shell sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' constraints/$(1).func.sdc | head -1)
# The recipes themselves are left out of the stamps, so that a new stage's rule does not rerun the stages before it.
flow_common := flow/common.tcl

.PHONY: flow-force
flow-force:

# content stamps
# The stamp lists every input's hash and is replaced only when the list changes. A stage depends on its stamp,
# so it reruns when an input's content changes and not when only its date does.
define flow_stamp
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM views without power groups, for sign-off
build/flow/sram/%.lib: $(FLOW_KIT_LIBS)/%.lib flow/strip_power.tcl
	@mkdir -p $(@D)
	tclsh flow/strip_power.tcl $< $@

.PHONY: flow-srams
flow-srams: $(foreach sram,$(FLOW_SRAMS),build/flow/sram/$(sram).lib)

define flow_level

# synthesis
build/$(1)/1_synth.stamp: $(3) flow-force
	$$(call flow_stamp,$$(call flow_files,$(1)) flow/synth.tcl $(flow_common) constraints/$(1).func.sdc)

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) RTL="$$(call flow_files,$(1))" CLOCK_PERIOD=$$(call flow_period,$(1)) \
	  BLOCKS="$(2)" yosys -c flow/synth.tcl > build/$(1)/1_synth.log 2>&1

# scan swap, floorplan, taps, power grid and pins
build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v $(3) flow-force
	$$(call flow_stamp,build/$(1)/1_synth.v flow/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(flow_common) $(3) $(6))

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) \
	  openroad -exit -no_init flow/$(1)/floorplan.tcl > build/$(1)/2_floorplan.log 2>&1

# constraint check, global placement, macro and supply checks
build/$(1)/3_1_global_place.stamp: build/$(1)/2_floorplan.odb flow-force
	$$(call flow_stamp,build/$(1)/2_floorplan.odb flow/global_place.tcl flow/placement_checks.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/3_1_global_place.odb: build/$(1)/3_1_global_place.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc \
	  openroad -exit -no_init flow/global_place.tcl > build/$(1)/3_1_global_place.log 2>&1

# repair and legal placement
build/$(1)/3_place.stamp: build/$(1)/3_1_global_place.odb flow-force
	$$(call flow_stamp,build/$(1)/3_1_global_place.odb flow/place.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/3_place.odb: build/$(1)/3_place.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc \
	  openroad -exit -no_init flow/place.tcl > build/$(1)/3_place.log 2>&1

# scan chains stitched by location
build/$(1)/3_scan.stamp: build/$(1)/3_place.odb flow-force
	$$(call flow_stamp,build/$(1)/3_place.odb flow/stitch.tcl flow/tree.tcl flow/$(1)/setup.tcl $(flow_common) $(3) $(6) $(8))

build/$(1)/3_scan.odb: build/$(1)/3_scan.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) \
	  openroad -exit -no_init flow/stitch.tcl > build/$(1)/3_scan.log 2>&1

# clock tree, then repair against the built tree
build/$(1)/4_cts.stamp: build/$(1)/3_scan.odb flow-force
	$$(call flow_stamp,build/$(1)/3_scan.odb flow/cts.tcl flow/tree.tcl flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6) $(9))

build/$(1)/4_cts.odb: build/$(1)/4_cts.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc VIEWS_STAGE=$(VIEWS_STAGE) \
	  openroad -exit -no_init flow/cts.tcl > build/$(1)/4_cts.log 2>&1

# global route, repair and fillers
build/$(1)/5_1_global_route.stamp: build/$(1)/4_cts.odb flow-force
	$$(call flow_stamp,build/$(1)/4_cts.odb flow/global_route.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/5_1_global_route.odb: build/$(1)/5_1_global_route.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc \
	  openroad -exit -no_init flow/global_route.tcl > build/$(1)/5_1_global_route.log 2>&1

# detailed route
build/$(1)/5_route.stamp: build/$(1)/5_1_global_route.odb flow-force
	$$(call flow_stamp,build/$(1)/5_1_global_route.odb flow/route.tcl flow/$(1)/setup.tcl $(flow_common) $(3))

build/$(1)/5_route.odb: build/$(1)/5_route.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_ROUTE_THREADS) \
	  openroad -exit -no_init flow/route.tcl > build/$(1)/5_route.log 2>&1

# repair of the routed level: sizing, slew and hold buffers, legalized around the cells that stay
build/$(1)/5_eco_place.stamp: build/$(1)/5_route.odb flow-force
	$$(call flow_stamp,build/$(1)/5_route.odb flow/extract.tcl flow/eco.tcl flow/tree.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/5_eco_place.odb: build/$(1)/5_eco_place.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) STAGE=5_route \
	  openroad -exit -no_init flow/extract.tcl > build/$(1)/5_route_extract.log 2>&1
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc \
	  openroad -exit -no_init flow/eco.tcl > build/$(1)/5_eco_place.log 2>&1

# the repaired level routed again from its guides
build/$(1)/5_eco.stamp: build/$(1)/5_eco_place.odb flow-force
	$$(call flow_stamp,build/$(1)/5_eco_place.odb flow/eco_route.tcl flow/$(1)/setup.tcl $(flow_common) $(3))

build/$(1)/5_eco.odb: build/$(1)/5_eco.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_ROUTE_THREADS) \
	  openroad -exit -no_init flow/eco_route.tcl > build/$(1)/5_eco.log 2>&1

# a second repair on the repaired level's own parasitics, which keeps the wires of the nets that it leaves alone
build/$(1)/5_eco2_place.stamp: build/$(1)/5_eco.odb flow-force
	$$(call flow_stamp,build/$(1)/5_eco.odb flow/extract.tcl flow/eco.tcl flow/tree.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/5_eco2_place.odb: build/$(1)/5_eco2_place.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) STAGE=5_eco \
	  openroad -exit -no_init flow/extract.tcl > build/$(1)/5_eco_extract.log 2>&1
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc ECO_ROUND=2 \
	  openroad -exit -no_init flow/eco.tcl > build/$(1)/5_eco2_place.log 2>&1

build/$(1)/5_eco2.stamp: build/$(1)/5_eco2_place.odb flow-force
	$$(call flow_stamp,build/$(1)/5_eco2_place.odb flow/eco_route.tcl flow/$(1)/setup.tcl $(flow_common) $(3))

build/$(1)/5_eco2.odb: build/$(1)/5_eco2.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_ROUTE_THREADS) ECO_ROUND=2 \
	  openroad -exit -no_init flow/eco_route.tcl > build/$(1)/5_eco2.log 2>&1

# threshold swaps on the last routed round, which keep every wire, in up to three rounds of a new session each
build/$(1)/5_vt.stamp: build/$(1)/$$(FLOW_ROUTED_$(1)).odb flow-force
	$$(call flow_stamp,build/$(1)/$$(FLOW_ROUTED_$(1)).odb flow/extract.tcl flow/vt.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/5_vt.odb: build/$(1)/5_vt.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) STAGE=$$(FLOW_ROUTED_$(1)) \
	  openroad -exit -no_init flow/extract.tcl > build/$(1)/5_vt_extract.log 2>&1
	rm -f build/$(1)/5_vt.odb build/$(1)/5_vt*.log.round*
	for round in 1 2 3; do \
	  from=$$$$(if [ $$$$round = 1 ]; then echo $$(FLOW_ROUTED_$(1)); else echo 5_vt; fi); \
	  BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc ROUTED=$$(FLOW_ROUTED_$(1)) \
	    VT_FROM=$$$$from VT_SETUP_TARGET=$$(word 1,$$(FLOW_VT_TARGETS_$(1))) VT_HOLD_TARGET=$$(word 2,$$(FLOW_VT_TARGETS_$(1))) \
	    openroad -exit -no_init flow/vt.tcl > build/$(1)/5_vt.log.round$$$$round 2>&1 || exit 1; \
	  if grep -q '^vt: both checks met' build/$(1)/5_vt.log.round$$$$round; then break; fi; \
	done
	cat build/$(1)/5_vt.log.round* > build/$(1)/5_vt.log

# patch of the swapped level: a buffer for the far loads of each net over its slew limit and one in front of each
# endpoint under the hold target, every other wire kept
build/$(1)/5_patch.stamp: build/$(1)/5_vt.odb flow-force
	$$(call flow_stamp,build/$(1)/5_vt.odb flow/patch.tcl flow/route_eco.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/5_patch.odb: build/$(1)/5_patch.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_ROUTE_THREADS) SDC=constraints/$(1).func.sdc ROUTED=$$(FLOW_ROUTED_$(1)) \
	  PATCH_HOLD_TARGET=$$(FLOW_PATCH_HOLD_$(1)) PATCH_SLEW=$$(FLOW_PATCH_SLEW_$(1)) \
	  openroad -exit -no_init flow/patch.tcl > build/$(1)/5_patch.log 2>&1

# final database, netlist, parasitics and clock latency
build/$(1)/6_final.stamp: build/$(1)/5_patch.odb flow-force
	$$(call flow_stamp,build/$(1)/5_patch.odb flow/final.tcl flow/final_report.tcl flow/tree.tcl flow/$(1)/setup.tcl $(flow_common) constraints/$(1)*.sdc $(3) $(6))

build/$(1)/6_final.odb: build/$(1)/6_final.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc ROUTED=5_patch \
	  openroad -exit -no_init flow/final.tcl > build/$(1)/6_final.log 2>&1
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) SDC=constraints/$(1).func.sdc \
	  openroad -exit -no_init flow/final_report.tcl > build/$(1)/6_final_report.log 2>&1

# layout with the cells' and blocks' own streams
build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/gds.py $(10)
	GDS_DEF=build/$(1)/6_final.def GDS_OUTPUT=$$@ \
	  GDS_LEFS="$$(FLOW_TECH_LEF) $$(FLOW_CELL_LEFS) $$(foreach sram,$$(FLOW_SRAMS),$$(FLOW_KIT)/lef/$$(sram).lef) $(3)" \
	  GDS_STREAMS="$$(FLOW_CELL_GDS) $(10)" \
	  $$(PYTHON_EXE) flow/gds.py > build/$(1)/6_final.gds.log 2>&1

# hand-off views: Liberty for each corner in func, the SDC of each mode, the abstract, netlist, SPEF and GDS
build/$(1)/handoff/$(1).lef: build/$(1)/6_final.odb build/$(1)/6_final.gds flow/handoff.tcl
	for view in "slow func" "slow shift" "slow capture" "typical func" "fast func"; do \
	  set -- $$$$view; \
	  BUILD_DIR=build/$(1) DESIGN=$(1) CORNER=$$$$1 MODE=$$$$2 \
	    openroad -exit -no_init flow/handoff.tcl > build/$(1)/handoff_$$$$1_$$$$2.log 2>&1 || exit 1; \
	done
	cp build/$(1)/6_final.v build/$(1)/handoff/$(1).v
	cp build/$(1)/6_final.spef build/$(1)/handoff/$(1).spef
	cp build/$(1)/6_final.gds build/$(1)/handoff/$(1).gds
	cp build/$(1)/chains.txt build/$(1)/handoff/$(1).chains.txt

.PHONY: scan-$(1) cts-$(1) global-route-$(1) route-$(1) eco-place-$(1) eco-$(1) eco2-place-$(1) eco2-$(1) vt-$(1) patch-$(1) final-$(1) gds-$(1) handoff-$(1)
handoff-$(1): build/$(1)/handoff/$(1).lef
scan-$(1): build/$(1)/3_scan.odb
cts-$(1): build/$(1)/4_cts.odb
global-route-$(1): build/$(1)/5_1_global_route.odb
route-$(1): build/$(1)/5_route.odb
eco-place-$(1): build/$(1)/5_eco_place.odb
eco-$(1): build/$(1)/5_eco.odb
eco2-place-$(1): build/$(1)/5_eco2_place.odb
eco2-$(1): build/$(1)/5_eco2.odb
vt-$(1): build/$(1)/5_vt.odb
patch-$(1): build/$(1)/5_patch.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds

# placed timing in each mode, ideal clocks
build/$(1)/3_place.%.stamp: build/$(1)/3_place.odb flow-force
	$$(call flow_stamp,build/$(1)/3_place.odb flow/report.tcl constraints/$(1)*.sdc $(flow_common) $(3) $(6))

build/$(1)/3_place.%.rpt: build/$(1)/3_place.%.stamp
	BUILD_DIR=build/$(1) DESIGN=$(1) THREADS=$(FLOW_THREADS) STAGE=3_place MODE=$$* SDC=constraints/$(1).$$*.sdc \
	  openroad -exit -no_init flow/report.tcl > build/$(1)/3_place.$$*.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) report-$(1) early-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
global-place-$(1): build/$(1)/3_1_global_place.odb
place-$(1): build/$(1)/3_place.odb
report-$(1): $(foreach mode,$(FLOW_MODES),build/$(1)/3_place.$(mode).rpt)
	@cat $$^

# picture of the placed level for runs/
build/$(1)/3_place.boxes: build/$(1)/3_place.odb flow/image.tcl
	IMAGE_ODB=$$< IMAGE_BOXES=$$@ openroad -exit -no_init flow/image.tcl > build/$(1)/image.log 2>&1

runs/$(1)_place.png: build/$(1)/3_place.boxes flow/image.py
	IMAGE_BOXES=$$< IMAGE_PNG=$$@ IMAGE_WIDTH=$(4) IMAGE_HEIGHT=$(5) IMAGE_LAYERS="$(7)" klayout -zz -r flow/image.py

.PHONY: image-$(1)
image-$(1): runs/$(1)_place.png

# constraints and taps of the placed level
early-$(1): build/$(1)/3_place.odb flow-srams $(3)
	signoff run signoff/$(1).toml --early build/$(1)/3_place.odb

endef

# the slice's abstract and one timing view per corner, each written in a session of its own
# The top is built against the slice's views from VIEWS_STAGE: the routed slice by default, or an earlier stage
# to start the top before the slice is routed (CI takes the placed slice).
VIEWS_STAGE ?= 6_final

build/svc_slice/views.stamp: build/svc_slice/$(VIEWS_STAGE).odb flow-force
	$(call flow_stamp,build/svc_slice/$(VIEWS_STAGE).odb flow/views.tcl constraints/svc_slice*.sdc $(flow_common))

build/svc_slice/svc_slice.lef: build/svc_slice/views.stamp
	for corner in slow typical fast; do \
	  BUILD_DIR=build/svc_slice DESIGN=svc_slice STAGE=$(VIEWS_STAGE) SDC=constraints/svc_slice.func.sdc CORNER=$$corner \
	    openroad -exit -no_init flow/views.tcl > build/svc_slice/views_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: views-svc_slice
views-svc_slice: build/svc_slice/svc_slice.lef

$(eval $(call flow_level,svc_slice,,,1200,1100,,cell tap macro M5 M6 pin die,,,))
flow_slice_libs := $(foreach corner,slow typical fast,build/svc_slice/svc_slice_$(corner).lib)
$(eval $(call flow_level,svc_top,build/svc_slice/svc_slice_slow.lib,build/svc_slice/svc_slice.lef,2000,480,$(flow_slice_libs),cell tap macro M9 pin die,build/svc_slice/chains.txt,build/svc_slice/$(VIEWS_STAGE).latency,build/svc_slice/6_final.gds))
