include tools/tools.mk

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS PDK_ROOT FLOW_HOME

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all ci ftl chip
all: ftl chip
# ftl_ctrl partition

FTL = build/ftl_ctrl
FTL_SOURCES ?= $(call design_files,ftl_ctrl)
FTL_SDC = $(wildcard constraints/ftl_ctrl/*.sdc)
ftl_env = DESIGN=ftl_ctrl BUILD=$(FTL) NETLIST=$(FTL)/synth/synth.v MACROS= PADS=0 BLOCKS= \
  SIGNAL_LAYERS=Metal2-Metal4 PLACE_DENSITY=0.62 SCAN_CHAINS="{scan_in scan_out {}}" SCAN_PAIRS=

# the netlist is rebuilt when the list of sources changes, not only their dates
.PHONY: FORCE
%/synth/sources.txt: FORCE
	mkdir -p $(@D)
	echo "$(SOURCES)" | cmp -s - $@ || echo "$(SOURCES)" > $@
$(FTL)/synth/sources.txt: SOURCES = $(FTL_SOURCES)

$(FTL)/synth/synth.v: $(FTL_SOURCES) $(FTL_SDC) tools/synth.tcl $(FTL)/synth/sources.txt
	$(call synthesize,ftl_ctrl,$(FTL)/synth,constraints/ftl_ctrl/func.sdc,$(FTL_SOURCES))

$(FTL)/1_floorplan.odb: $(FTL)/synth/synth.v flow/ftl_ctrl_floorplan.tcl flow/load.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM= $(call route,flow/ftl_ctrl_floorplan.tcl,$(FTL)/1_floorplan.log)

$(FTL)/2_scan.odb: $(FTL)/1_floorplan.odb flow/scan_swap.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=1_floorplan $(call route,flow/scan_swap.tcl,$(FTL)/2_scan.log)

$(FTL)/3_grid.odb: $(FTL)/2_scan.odb flow/ftl_ctrl_grid.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=2_scan $(call route,flow/ftl_ctrl_grid.tcl,$(FTL)/3_grid.log)

$(FTL)/4_place.odb: $(FTL)/3_grid.odb flow/global_place.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=3_grid $(call route,flow/global_place.tcl,$(FTL)/4_place.log)

$(FTL)/5_stitch.odb: $(FTL)/4_place.odb flow/scan_stitch.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=4_place $(call route,flow/scan_stitch.tcl,$(FTL)/5_stitch.log)

$(FTL)/5_spares.odb: $(FTL)/5_stitch.odb flow/spare_cells.tcl flow/metal_ties.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=5_stitch $(call route,flow/spare_cells.tcl,$(FTL)/5_spares.log)

$(FTL)/6_detail.odb: $(FTL)/5_spares.odb flow/detail_place.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=5_spares $(call route,flow/detail_place.tcl,$(FTL)/6_detail.log)

$(FTL)/7_clock_tree.odb: $(FTL)/6_detail.odb flow/ftl_ctrl_clock_tree.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=6_detail $(call route,flow/ftl_ctrl_clock_tree.tcl,$(FTL)/7_clock_tree.log)

$(FTL)/8_global_route.odb: $(FTL)/7_clock_tree.odb flow/ftl_ctrl_global_route.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=7_clock_tree $(call route,flow/ftl_ctrl_global_route.tcl,$(FTL)/8_global_route.log)

$(FTL)/9_route.odb: $(FTL)/8_global_route.odb flow/ftl_ctrl_detail_route.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=8_global_route $(call route,flow/ftl_ctrl_detail_route.tcl,$(FTL)/9_route.log)

$(FTL)/final.odb: $(FTL)/9_route.odb flow/ftl_ctrl_finish.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=9_route $(call route,flow/ftl_ctrl_finish.tcl,$(FTL)/10_finish.log)

# The block carries its own fill, which the top's fill keeps clear of. Without it u_ftl1 held 11 % Metal2
# and left one 800 um window of the die at 24.7 %.
$(FTL)/final.gds: $(FTL)/final.odb scripts/def_to_gds.py scripts/fill_tiles.py
	$(call stream,$(FTL)/final.def,$(FTL_LEFS),$(PLATFORM_GDS)/sg13g2_stdcell.gds,ftl_ctrl,$(FTL)/streamed.gds,$(FTL)/11_gds.log)
	$(call block_fill,$(FTL)/streamed.gds,$@,$(FTL)/12_fill.log)
	grep "fill tiles" $(FTL)/12_fill.log

# views for the top, each corner in a session of its own
$(FTL)/views/ftl_ctrl.lef: $(FTL)/final.odb flow/ftl_ctrl_views.tcl constraints/ftl_ctrl/views.sdc
	for corner in slow typ fast; do \
	  $(ftl_env) SDC=constraints/ftl_ctrl/views.sdc FROM=final CORNERS=$$corner \
	    $(call route,flow/ftl_ctrl_views.tcl,$(FTL)/views_$$corner.log); \
	done

# design checks on the placed partition, one session for each mode
.PHONY: ftl-check
ftl-check: $(FTL)/5_stitch.odb flow/check_design.tcl
	for mode in func shift; do \
	  $(ftl_env) SDC=constraints/ftl_ctrl/$$mode.sdc FROM=5_stitch \
	    $(call route,flow/check_design.tcl,$(FTL)/check_$$mode.log); \
	done

# the design check must fail on a constraint that matches nothing, an unconstrained output and a cut supply
.PHONY: check-design-fails
check-design-fails: $(FTL)/5_stitch.odb flow/check_design.tcl
	! $(ftl_env) SDC=tests/cases/ftl_ctrl_bad.sdc FROM=5_stitch EDIT=tests/cases/supply_cut.tcl \
	  $(call route,flow/check_design.tcl,$(FTL)/check_bad.log)
	grep -q "constraint:.*no_such_port" $(FTL)/check_bad.log
	grep -q "timing setup:.*busy" $(FTL)/check_bad.log
	grep -q "supply pin .*/VSS is unconnected" $(FTL)/check_bad.log
	grep "check failed" $(FTL)/check_bad.log

.PHONY: ftl-synth ftl-place ftl-detail ftl-clock-tree ftl-global-route ftl-route ftl-final ftl-gds ftl-views
ftl-synth: $(FTL)/synth/synth.v
ftl-place: $(FTL)/5_stitch.odb
ftl-detail: $(FTL)/6_detail.odb
ftl-clock-tree: $(FTL)/7_clock_tree.odb
ftl-global-route: $(FTL)/8_global_route.odb
ftl-route: $(FTL)/9_route.odb
ftl-final: $(FTL)/final.odb
ftl-gds: $(FTL)/final.gds
ftl-views: $(FTL)/views/ftl_ctrl.lef
ftl: ftl-views ftl-gds

# the partition's whole sign-off, which takes a while
.PHONY: ftl-signoff
ftl-signoff: $(FTL)/final.gds $(FTL)/views/ftl_ctrl.lef
	signoff run signoff/ftl_ctrl.toml --out build/signoff/ftl_ctrl_full -j $(THREADS)

# equivalence of the stitched partition with its RTL
STD_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: ftl-equivalence
ftl-equivalence: $(FTL)/5_stitch.odb
	$(call equivalence,ftl_ctrl,$(realpath build)/ftl_ctrl/equivalence,$(FTL)/5_stitch.v,$(FTL_SOURCES),$(STD_SLOW_LIB),clk,scan_out,$(FTL)/synth/stages)

# floorplan and scan targets
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PLATFORM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds
FTL_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
check_floorplan = LEVEL=$(1) DEF=$(2) LEFS="$(3)" CHAINS=$(4) SIGNAL_LAYERS=$(5) EDIT=$(6) \
  openroad -exit scripts/check_floorplan.tcl

.PHONY: ftl-floorplan-check check-floorplan-fails
ftl-floorplan-check: $(FTL)/5_stitch.odb
	$(call check_floorplan,ftl_ctrl,$(FTL)/5_stitch.def,$(FTL_LEFS),$(FTL)/scan_chains.txt,Metal2-Metal4,) > $(FTL)/floorplan_check.log 2>&1 \
	  || { grep "floorplan check" $(FTL)/floorplan_check.log; exit 1; }
	grep -E "utilization|chain lengths|floorplan check" $(FTL)/floorplan_check.log

# the check must fail on a damaged placement: a pin on the wrong edge, unbalanced chains, Metal5 signals
check-floorplan-fails: $(FTL)/5_stitch.odb
	! $(call check_floorplan,ftl_ctrl,$(FTL)/5_stitch.def,$(FTL_LEFS),tests/cases/scan_chains_unbalanced.txt,Metal2-Metal5,tests/cases/floorplan_bad.tcl) > $(FTL)/floorplan_bad.log 2>&1
	grep -q "pin tbl_valid is not on the top edge" $(FTL)/floorplan_bad.log
	grep -q "chains differ by more than one flop" $(FTL)/floorplan_bad.log
	grep -q "signal layers Metal2-Metal5 reach above Metal4" $(FTL)/floorplan_bad.log
	grep "floorplan check" $(FTL)/floorplan_bad.log

# ssr_chip

CHIP = build/ssr_chip
CHIP_SOURCES ?= $(call design_files,ssr_chip)
# the views' constraints serve the hand-off views alone
CHIP_SDC = $(filter-out %/views.sdc %/capture.sdc,$(wildcard constraints/ssr_chip/*.sdc))
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
$(CHIP)/synth/sources.txt: SOURCES = $(CHIP_SOURCES)

$(CHIP)/synth/synth.v: $(CHIP_SOURCES) $(CHIP_SDC) tools/synth.tcl $(CHIP)/synth/sources.txt
	$(call synthesize,ssr_chip,$(CHIP)/synth,constraints/ssr_chip/func.sdc,$(CHIP_SOURCES),$(SRAMS),ftl_ctrl)

.PHONY: chip-synth
chip-synth: $(CHIP)/synth/synth.v

chip_env = DESIGN=ssr_chip BUILD=$(CHIP) NETLIST=$(CHIP)/synth/synth.v MACROS="$(SRAMS)" PADS=1 BLOCKS=ftl_ctrl \
  SIGNAL_LAYERS=Metal2-TopMetal1 PLACE_DENSITY=0.38 \
  SCAN_CHAINS="{u_pad_scan_in_0/p2c u_scan_out_gate_0.u_cell/A u_ftl0} {u_pad_scan_in_1/p2c u_scan_out_gate_1.u_cell/A u_ftl1} {u_pad_scan_in_2/p2c u_scan_out_gate_2.u_cell/A u_ftl2}" \
  SCAN_PAIRS="*sync_first* *sync_second* *release_first* *release_second*"

$(CHIP)/1_floorplan.odb: $(CHIP)/synth/synth.v flow/ssr_chip_floorplan.tcl flow/load.tcl $(FTL)/views/ftl_ctrl.lef
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM= $(call route,flow/ssr_chip_floorplan.tcl,$(CHIP)/1_floorplan.log)

$(CHIP)/2_scan.odb: $(CHIP)/1_floorplan.odb flow/scan_swap.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=1_floorplan $(call route,flow/scan_swap.tcl,$(CHIP)/2_scan.log)

$(CHIP)/3_grid.odb: $(CHIP)/2_scan.odb flow/ssr_chip_grid.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=2_scan $(call route,flow/ssr_chip_grid.tcl,$(CHIP)/3_grid.log)

$(CHIP)/4_place.odb: $(CHIP)/3_grid.odb flow/global_place.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=3_grid $(call route,flow/global_place.tcl,$(CHIP)/4_place.log)

$(CHIP)/5_stitch.odb: $(CHIP)/4_place.odb flow/scan_stitch.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=4_place $(call route,flow/scan_stitch.tcl,$(CHIP)/5_stitch.log)

$(CHIP)/5_spares.odb: $(CHIP)/5_stitch.odb flow/spare_cells.tcl flow/metal_ties.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=5_stitch $(call route,flow/spare_cells.tcl,$(CHIP)/5_spares.log)

$(CHIP)/6_detail.odb: $(CHIP)/5_spares.odb flow/detail_place.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=5_spares $(call route,flow/detail_place.tcl,$(CHIP)/6_detail.log)

CHIP_LEFS = $(FTL_LEFS) $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(foreach sram,$(SRAMS),$(PLATFORM_LEF)/$(sram).lef) $(FTL)/views/ftl_ctrl.lef

.PHONY: chip-floorplan-check
chip-floorplan-check: $(CHIP)/6_detail.odb
	$(call check_floorplan,ssr_chip,$(CHIP)/6_detail.def,$(CHIP_LEFS),$(CHIP)/scan_chains.txt,Metal2-TopMetal1,) > $(CHIP)/floorplan_check.log 2>&1 \
	  || { grep "floorplan check" $(CHIP)/floorplan_check.log; exit 1; }
	grep -E "utilization|chain lengths|um$$|strip|floorplan check" $(CHIP)/floorplan_check.log

# the check must fail on a copy whose clear strip lacks its keep-out
.PHONY: chip-floorplan-check-fails
chip-floorplan-check-fails: $(CHIP)/6_detail.odb
	! $(call check_floorplan,ssr_chip,$(CHIP)/6_detail.def,$(CHIP_LEFS),$(CHIP)/scan_chains.txt,Metal2-TopMetal1,tests/cases/partition_strip_removed.tcl) > $(CHIP)/floorplan_bad.log 2>&1
	grep -q "the north strip of u_ftl1 has no keep-out" $(CHIP)/floorplan_bad.log
	grep "floorplan check" $(CHIP)/floorplan_bad.log

# utilization of the core at synthesis (the floorplan), at placement and routed, fill left out
.PHONY: chip-utilization
chip-utilization: $(CHIP)/1_floorplan.odb $(CHIP)/6_detail.odb $(CHIP)/final.odb scripts/utilization.tcl
	for def in 1_floorplan 6_detail final; do \
	  UTILIZATION_DEF=$(CHIP)/$$def.def LEFS="$(CHIP_LEFS)" openroad -exit scripts/utilization.tcl 2>&1 | grep "mm2" \
	    || exit 1; \
	done > $(CHIP)/utilization.txt
	cat $(CHIP)/utilization.txt

# spare cells of both routed levels: kinds, clusters and the farthest cell from its nearest cluster
.PHONY: spare-report
spare-report: $(FTL)/final.odb $(CHIP)/final.odb scripts/spare_report.tcl
	for level in $(FTL) $(CHIP); do \
	  DB=$$level/final.odb SYNTH=$$level/synth/synth.v $(call route,scripts/spare_report.tcl,$$level/spare_report.log); \
	  grep "^spare" $$level/spare_report.log; \
	done

# clock trees, against the partition's views
FTL_VIEW_LIBS = $(foreach corner,slow typ fast,$(FTL)/views/ftl_ctrl_$(corner).lib)
$(FTL_VIEW_LIBS): $(FTL)/views/ftl_ctrl.lef

$(CHIP)/7_cts.odb: $(CHIP)/6_detail.odb flow/ssr_chip_cts.tcl $(CHIP_SDC) $(FTL_VIEW_LIBS)
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=6_detail $(call route,flow/ssr_chip_cts.tcl,$(CHIP)/7_cts.log)

# routing
$(CHIP)/8_global_route.odb: $(CHIP)/7_cts.odb flow/ssr_chip_global_route.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=7_cts $(call route,flow/ssr_chip_global_route.tcl,$(CHIP)/8_global_route.log)

# hold while shifting, in a session with the shift constraints alone
$(CHIP)/8_shift_hold.odb: $(CHIP)/8_global_route.odb flow/ssr_chip_shift_hold.tcl
	$(chip_env) SDC=constraints/ssr_chip/shift.sdc FROM=8_global_route $(call route,flow/ssr_chip_shift_hold.tcl,$(CHIP)/8_shift_hold.log)

$(CHIP)/9_route.odb: $(CHIP)/8_shift_hold.odb flow/ssr_chip_detail_route.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=8_shift_hold $(call route,flow/ssr_chip_detail_route.tcl,$(CHIP)/9_route.log)

# repair of loads and slews on the routed parasitics, extracted in sessions of their own
$(CHIP)/spef_9_route/%.spef: $(CHIP)/9_route.odb flow/extract.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=9_route CORNERS=$* $(call route,flow/extract.tcl,$(CHIP)/spef_9_route_$*.log)

$(CHIP)/9_eco.odb: $(CHIP)/spef_9_route/slow.spef $(CHIP)/spef_9_route/fast.spef flow/ssr_chip_eco.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=9_route TO=9_eco $(call route,flow/ssr_chip_eco.tcl,$(CHIP)/9_eco.log)

# A second round takes what the first round's new wires left over the limits (one net, with one buffer and
# one hold buffer, in the build with spares).
$(CHIP)/spef_9_eco/%.spef: $(CHIP)/9_eco.odb flow/extract.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=9_eco CORNERS=$* $(call route,flow/extract.tcl,$(CHIP)/spef_9_eco_$*.log)

$(CHIP)/9_eco_2.odb: $(CHIP)/spef_9_eco/slow.spef $(CHIP)/spef_9_eco/fast.spef flow/ssr_chip_eco.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=9_eco TO=9_eco_2 $(call route,flow/ssr_chip_eco.tcl,$(CHIP)/9_eco_2.log)

$(CHIP)/final.odb: $(CHIP)/9_eco_2.odb flow/ssr_chip_finish.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=9_eco_2 $(call route,flow/ssr_chip_finish.tcl,$(CHIP)/10_finish.log)

# The die's GDS: the routed DEF with the kit's cells, pads and SRAMs and the partition's GDS, then the seal
# ring and fill tiles. The kit's own metal fill ran over 40 minutes on this die without ending.
CHIP_GDS = $(PLATFORM_GDS)/sg13g2_stdcell.gds $(PLATFORM_GDS)/sg13g2_io.gds $(PLATFORM_GDS)/bondpad_70x70.gds \
  $(foreach sram,$(SRAMS),$(PLATFORM_GDS)/$(sram).gds) $(FTL)/final.gds
chip_die = $$(awk '/^DIEAREA/ {print $$$(1) / 1000}' $(CHIP)/final.def)
$(CHIP)/final.gds: $(CHIP)/final.odb $(FTL)/final.gds scripts/def_to_gds.py scripts/fill_tiles.py
	$(call stream,$(CHIP)/final.def,$(abspath $(CHIP_LEFS)),$(CHIP_GDS),ssr_chip,$(CHIP)/streamed.gds,$(CHIP)/11_stream.log)
	$(call seal_ring,$(call chip_die,7),$(call chip_die,8),$(CHIP)/streamed.gds,$(CHIP)/sealed.gds,$(CHIP)/12_seal_ring.log)
	$(call tile_fill,$(CHIP)/sealed.gds,$@,$(CHIP)/13_fill.log)
	grep "fill tiles" $(CHIP)/13_fill.log

# The space beside TopMetal2 lines wider than 5.0 um (TM2.bR), which the sign-off DRC does not report. The kit's
# rule decks run it with shielding on, so that a wide line's own edge hides the pair: on two 6 um lines 3 um
# apart they report nothing. The bad layout holds two line pairs that break the rule and three that keep it.
.PHONY: chip-wide-space wide-space-fails
chip-wide-space: $(CHIP)/final.gds scripts/check_wide_space.py
	klayout -zz -r scripts/check_wide_space.py -rd input=$(CHIP)/final.gds -rd cell=ssr_chip > $(CHIP)/wide_space.log 2>&1 \
	  || { cat $(CHIP)/wide_space.log; exit 1; }
	cat $(CHIP)/wide_space.log
	grep -qx "TM2.bR: 0 markers" $(CHIP)/wide_space.log

wide-space-fails: scripts/check_wide_space.py tests/cases/wide_space_bad.py
	mkdir -p build/wide_space_bad
	klayout -zz -r tests/cases/wide_space_bad.py -rd output=build/wide_space_bad/bad.gds
	klayout -zz -r scripts/check_wide_space.py -rd input=build/wide_space_bad/bad.gds -rd cell=wide_space_bad \
	  > build/wide_space_bad/check.log 2>&1 || { cat build/wide_space_bad/check.log; exit 1; }
	cat build/wide_space_bad/check.log
	grep -qx "TM2.bR: 2 markers" build/wide_space_bad/check.log
	grep -q "marker at (100.00, 7.50), 200.00 x 3.00 um" build/wide_space_bad/check.log
	grep -q "marker at (50.00, 57.50), 100.00 x 3.00 um" build/wide_space_bad/check.log

.PHONY: chip-density
chip-density: $(CHIP)/final.gds
	$(call density,$(realpath $(CHIP))/final.gds,ssr_chip,$(realpath $(CHIP))/density,$(CHIP)/density.log)
	grep -E "AFil|GFil|M[1-5]\.|TM[12]\.|violation|Total" $(CHIP)/density.log | tail -30

# skew at the port registers, insertion of each tree, the SRAMs' advance and the partitions' balance
check_clock_tree = $(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=$(1) PARASITICS=$(2) EDIT=$(3) \
  $(call route,scripts/check_clock_tree.tcl,$(4))
.PHONY: chip-clock-check check-clock-tree-fails
chip-clock-check: $(CHIP)/7_cts.odb scripts/check_clock_tree.tcl
	$(call check_clock_tree,7_cts,placement,,$(CHIP)/clock_check.log)
	grep -E "^(clk|rec_clk|spi_sck) |port registers|advance|partition|clock tree check" $(CHIP)/clock_check.log

# the same on the routed top, with extracted parasitics
.PHONY: chip-clock-check-routed
chip-clock-check-routed: $(CHIP)/final.odb scripts/check_clock_tree.tcl
	$(call check_clock_tree,final,extracted,,$(CHIP)/clock_check_routed.log)
	grep -E "^(clk|rec_clk|spi_sck) |port registers|advance|partition|clock tree check" $(CHIP)/clock_check_routed.log

# the check must fail on an SRAM clocked from a leaf of the register tree
check-clock-tree-fails: $(CHIP)/7_cts.odb scripts/check_clock_tree.tcl
	! $(call check_clock_tree,7_cts,placement,tests/cases/clock_tree_bad.tcl,$(CHIP)/clock_bad.log)
	grep -q "u_map0.u_macro is clocked" $(CHIP)/clock_bad.log
	grep "clock tree check failed" $(CHIP)/clock_bad.log

.PHONY: chip-place chip-detail chip-cts chip-global-route chip-route chip-final chip-gds
chip-place: $(CHIP)/5_stitch.odb
chip-detail: $(CHIP)/6_detail.odb
chip-cts: $(CHIP)/7_cts.odb
chip-global-route: $(CHIP)/8_global_route.odb
chip-route: $(CHIP)/9_route.odb
chip-final: $(CHIP)/final.odb
chip-gds: $(CHIP)/final.gds
chip: chip-gds

# placed timing at both corners, one session for each mode
.PHONY: ftl-timing chip-timing
ftl-timing: $(FTL)/6_detail.odb flow/report_timing.tcl
	for mode in func shift; do \
	  $(ftl_env) SDC=constraints/ftl_ctrl/$$mode.sdc FROM=6_detail MODE=$$mode \
	    $(call route,flow/report_timing.tcl,$(FTL)/timing_$$mode.log); \
	  echo "$$mode: `tr '\n' ' ' < $(FTL)/timing_$$mode.txt`"; \
	done

chip-timing: $(CHIP)/6_detail.odb flow/report_timing.tcl
	for mode in func mbist shift; do \
	  $(chip_env) SDC=constraints/ssr_chip/$$mode.sdc FROM=6_detail MODE=$$mode \
	    $(call route,flow/report_timing.tcl,$(CHIP)/timing_$$mode.log); \
	  echo "$$mode: `tr '\n' ' ' < $(CHIP)/timing_$$mode.txt`"; \
	done

# routed timing on extracted parasitics, one session for each mode
.PHONY: chip-routed-timing
chip-routed-timing: $(CHIP)/final.odb flow/report_routed_timing.tcl
	for mode in func mbist shift; do \
	  $(chip_env) SDC=constraints/ssr_chip/$$mode.sdc FROM=final MODE=$$mode \
	    $(call route,flow/report_routed_timing.tcl,$(CHIP)/routed_timing_$$mode.log); \
	  echo "$$mode: `tr '\n' ' ' < $(CHIP)/routed_timing_$$mode.txt`"; \
	done

# sign-off timing of the routed top, without the rest of the sign-off, which takes hours
.PHONY: chip-signoff-timing
chip-signoff-timing: $(CHIP)/final.odb
	signoff run signoff/ssr_chip.toml --only slack,clocks,electrical --out build/signoff/ssr_chip_timing -j $(THREADS)

# parasitics of each routed level, one session for each corner, also handed off as views
$(FTL)/spef/%.spef: $(FTL)/final.odb flow/extract.tcl flow/load.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/func.sdc FROM=final CORNERS=$* $(call route,flow/extract.tcl,$(FTL)/spef_$*.log)

$(CHIP)/spef/%.spef: $(CHIP)/final.odb flow/extract.tcl flow/load.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=final CORNERS=$* $(call route,flow/extract.tcl,$(CHIP)/spef_$*.log)

# Flat timing of the top with each partition's own netlist and parasitics, one session for each mode and
# corner. Every session runs before the target fails, so the figures cover all six.
FLAT = build/flat
FLAT_SPEF = $(foreach level,$(FTL) $(CHIP),$(foreach corner,slow fast,$(level)/spef/$(corner).spef))
# The sessions run in OpenSTA, the timer inside the sign-off. The router's timer keeps the reference pin's
# latency on set_max_delay -ignore_clock_latency, which read scan_in[2] to u_spi.spi_miso 4.8 ns worse.
flat_timing = ( $(chip_env) SDC=constraints/ssr_chip/$(1).sdc MODE=$(1) CORNERS=$(2) FIGURES=$(3) EDIT=$(4) \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(5) 2>&1 || { tail -30 $(5); exit 1; } )
.PHONY: flat-timing flat-timing-fails
flat-timing: $(FLAT_SPEF) scripts/flat_timing.tcl scripts/timing_setup.tcl $(CHIP_SDC)
	mkdir -p $(FLAT) && rm -f $(FLAT)/figures.txt
	status=0; \
	for mode in func mbist shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT)/$${mode}_$$corner.log; \
	    $(call flat_timing,$$mode,$$corner,$(FLAT)/figures.txt,,$$log) > /dev/null || { status=1; grep "flat timing failed" $$log; }; \
	  done; \
	done; \
	cat $(FLAT)/figures.txt; \
	test $$status -eq 0 && test `wc -l < $(FLAT)/figures.txt` -eq 6

# the check must fail when one copy of the partition is slower than its netlist and parasitics say
flat-timing-fails: $(FLAT_SPEF) scripts/flat_timing.tcl scripts/timing_setup.tcl tests/cases/flat_timing_bad.tcl
	mkdir -p $(FLAT) && rm -f $(FLAT)/figures_bad.txt
	! $(call flat_timing,func,slow,$(FLAT)/figures_bad.txt,tests/cases/flat_timing_bad.tcl,$(FLAT)/bad.log) > /dev/null
	grep "flat timing failed: setup slack .* is negative at u_ftl1/" $(FLAT)/bad.log

# Flat timing of the scan capture cycle, which none of the sign-off modes covers: test_mode high, scan_en low
# and clk at the shift period (constraints/ssr_chip/capture.sdc), at the slow and fast corners. The case takes
# u_ftl1's early cell delays nearly to nothing, and hold must then fail.
.PHONY: capture-timing capture-timing-fails
capture-timing: $(FLAT_SPEF) scripts/flat_timing.tcl scripts/timing_setup.tcl $(CHIP_SDC) constraints/ssr_chip/capture.sdc
	mkdir -p $(FLAT) && rm -f $(FLAT)/capture_figures.txt
	status=0; \
	for corner in slow fast; do \
	  log=$(FLAT)/capture_$$corner.log; \
	  $(call flat_timing,capture,$$corner,$(FLAT)/capture_figures.txt,,$$log) > /dev/null || { status=1; grep "flat timing failed" $$log; }; \
	done; \
	cat $(FLAT)/capture_figures.txt; \
	test $$status -eq 0 && test `wc -l < $(FLAT)/capture_figures.txt` -eq 2

capture-timing-fails: $(FLAT_SPEF) scripts/flat_timing.tcl scripts/timing_setup.tcl constraints/ssr_chip/capture.sdc \
  tests/cases/capture_timing_bad.tcl
	mkdir -p $(FLAT) && rm -f $(FLAT)/capture_figures_bad.txt
	! $(call flat_timing,capture,fast,$(FLAT)/capture_figures_bad.txt,tests/cases/capture_timing_bad.tcl,$(FLAT)/capture_bad.log) > /dev/null
	grep "flat timing failed: hold slack .* is negative at" $(FLAT)/capture_bad.log

# Boundary timing holds every pin of the partition's copies, timed through the partition's Liberty views as
# sign-off times the top, against the same pin in flat timing. Setup is compared at the slow corner and
# hold at the fast one, in modes func and shift. Each views session writes the slacks that the netlists
# session after it compares, and every mode and corner runs before the target fails.
BOUNDARY = build/boundary
boundary_timing = ( $(chip_env) SDC=constraints/ssr_chip/$(1).sdc MODE=$(1) CORNERS=$(2) PARTITIONS=$(3) \
  SLACKS=$(4)/$(3)_$(1)_$(2).txt VIEWS_SLACKS=$(4)/views_$(1)_$(2).txt DIFFERENCES=$(4)/differences.txt EDIT=$(5) \
  sta -no_init -no_splash -exit scripts/boundary_timing.tcl > $(4)/$(3)_$(1)_$(2).log 2>&1 \
  || { tail -30 $(4)/$(3)_$(1)_$(2).log; exit 1; } )
.PHONY: boundary-timing boundary-timing-fails
boundary-timing: $(FLAT_SPEF) $(FTL_VIEW_LIBS) scripts/boundary_timing.tcl scripts/timing_setup.tcl $(CHIP_SDC)
	mkdir -p $(BOUNDARY) && rm -f $(BOUNDARY)/*.txt $(BOUNDARY)/*.log
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    { $(call boundary_timing,$${mode},$${corner},views,$(BOUNDARY),) > /dev/null \
	      && $(call boundary_timing,$${mode},$${corner},netlists,$(BOUNDARY),) > /dev/null; } \
	      || { status=1; grep -h "boundary timing failed" $(BOUNDARY)/*_$${mode}_$$corner.log; }; \
	  done; \
	done; \
	cat $(BOUNDARY)/differences.txt; \
	test $$status -eq 0 && test `grep -c " pins, " $(BOUNDARY)/differences.txt` -eq 4

# the check must fail when one copy's view is faster than its netlist and parasitics say
boundary-timing-fails: $(FLAT_SPEF) $(FTL_VIEW_LIBS) scripts/boundary_timing.tcl scripts/timing_setup.tcl \
  tests/cases/boundary_timing_bad.tcl
	mkdir -p $(BOUNDARY)/bad && rm -f $(BOUNDARY)/bad/*.txt $(BOUNDARY)/bad/*.log
	$(call boundary_timing,func,slow,views,$(BOUNDARY)/bad,tests/cases/boundary_timing_bad.tcl) > /dev/null
	! $(call boundary_timing,func,slow,netlists,$(BOUNDARY)/bad,) > /dev/null
	grep "boundary timing failed: the view promises .* setup slack at u_ftl1/" $(BOUNDARY)/bad/netlists_func_slow.log

# layout pictures, drawn by KLayout from the placed DEF
layout_image = klayout -zz -r scripts/layout_image.py -rd def_file=$(1) -rd lefs="$(2)" -rd image=$(3) \
  -rd flow_home=$(FLOW_HOME) -rd width=$(4) -rd height=$(5)
runs/ftl_ctrl_placed.png: $(FTL)/6_detail.odb scripts/layout_image.py
	$(call layout_image,$(FTL)/6_detail.def,$(FTL_LEFS),$@,1000,520) > /dev/null 2>&1
runs/ftl_ctrl_routed.png: $(FTL)/final.odb scripts/layout_image.py
	$(call layout_image,$(FTL)/final.def,$(FTL_LEFS),$@,1000,520) > /dev/null 2>&1

# triplicated registers kept apart in the top's netlists, and a merged set that the check must catch
.PHONY: check-redundancy check-redundancy-fails
check-redundancy: $(CHIP)/synth/synth.v
	for netlist in $< $(wildcard $(CHIP)/5_stitch.v $(CHIP)/6_detail.v $(CHIP)/final.v); do \
	  status=0; python3 scripts/check_redundancy.py $$netlist > $(CHIP)/redundancy.log 2>&1 || status=1; \
	  echo "$$netlist: `tail -1 $(CHIP)/redundancy.log`"; \
	  [ $$status -eq 0 ] || { grep "^FAIL" $(CHIP)/redundancy.log; exit 1; }; \
	done

check-redundancy-fails:
	mkdir -p $(CHIP)
	! python3 scripts/check_redundancy.py tests/cases/redundancy_merged.v > $(CHIP)/redundancy_bad.log 2>&1
	grep -m 3 "^FAIL" $(CHIP)/redundancy_bad.log

# Registers that drive the SRAM macros' inputs, and the table engine's write stage behind the table wrappers,
# take no asynchronous set or reset, on the top's netlist with the partition's views. The case clears
# u_map0's write enable register from rst_n.
MACRO_CONTROLS = build/macro_controls
check_macro_controls = $(chip_env) NETLIST=$(1) sta -no_init -no_splash -exit scripts/check_macro_controls.tcl > $(2) 2>&1
.PHONY: check-macro-controls check-macro-controls-fails
check-macro-controls: $(CHIP)/synth/synth.v $(FTL)/views/ftl_ctrl_slow.lib scripts/check_macro_controls.tcl
	mkdir -p $(MACRO_CONTROLS)
	$(call check_macro_controls,$<,$(MACRO_CONTROLS)/synth.log) \
	  || { grep -E "^rule [12]: [0-9]|failed" $(MACRO_CONTROLS)/synth.log; grep -m 10 "^rule [12]: [^0-9]" $(MACRO_CONTROLS)/synth.log; exit 1; }
	grep "^rule [12]: [0-9]" $(MACRO_CONTROLS)/synth.log
	grep "macro controls passed" $(MACRO_CONTROLS)/synth.log

check-macro-controls-fails: $(CHIP)/synth/synth.v $(FTL)/views/ftl_ctrl_slow.lib scripts/check_macro_controls.tcl \
  tests/cases/macro_control_reset.sed
	mkdir -p $(MACRO_CONTROLS)
	sed -f tests/cases/macro_control_reset.sed $< > $(MACRO_CONTROLS)/synth_bad.v
	! cmp -s $< $(MACRO_CONTROLS)/synth_bad.v || { echo "the case changes nothing in synth.v"; exit 1; }
	! $(call check_macro_controls,$(MACRO_CONTROLS)/synth_bad.v,$(MACRO_CONTROLS)/bad.log)
	grep "rule 1: u_map0\.wen_q\$$[^ ]* RESET_B reaches u_map0\.u_macro/A_WEN, from rst_n$$" $(MACRO_CONTROLS)/bad.log
	grep "macro controls failed: rule 1:" $(MACRO_CONTROLS)/bad.log

# the protocol models, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model

# continuous integration
# The partition runs through global placement and stitching, with its design checks, equivalence and
# floorplan check. Each level's constraints are held to their limits by the early sign-off run, the
# top's netlist keeps its triplicated registers apart, the committed pad list keeps the pad order, and the
# clean MBIST runs alike with the kit's SRAM models.
ci: ci-function ftl-check ftl-equivalence ftl-floorplan-check check-floorplan-fails check-design-fails ci-early \
  check-redundancy check-redundancy-fails bench-four-state bench-four-state-fails check-pad-list check-pad-list-fails \
  mbist-kit-sram mbist-kit-sram-fails wide-space-fails

.PHONY: ci-function ci-early
ci-function:
	status=0; \
	signoff run signoff/ftl_ctrl.toml --only lock,design,bench,coverage,mutants || status=1; \
	signoff run signoff/ssr_chip.toml --only lock,design,bench,coverage,mutants || status=1; \
	exit $$status

ci-early: $(FTL)/5_stitch.odb $(CHIP)/synth/synth.v
	status=0; \
	signoff run signoff/ftl_ctrl.toml --early $(FTL)/5_stitch.def || status=1; \
	signoff run signoff/ssr_chip.toml --early $(CHIP)/synth/synth.v || status=1; \
	exit $$status

.PHONY: chip-check
chip-check: $(CHIP)/5_stitch.odb flow/check_design.tcl
	for mode in func mbist shift; do \
	  $(chip_env) SDC=constraints/ssr_chip/$$mode.sdc FROM=5_stitch \
	    $(call route,flow/check_design.tcl,$(CHIP)/check_$$mode.log); \
	done
runs/ssr_chip_placed.png: $(CHIP)/6_detail.odb scripts/layout_image.py
	$(call layout_image,$(CHIP)/6_detail.def,$(CHIP_LEFS),$@,1200,710) > /dev/null 2>&1
# the routed top before its filler cells, which would cover the rows
runs/ssr_chip_routed.png: $(CHIP)/9_eco_2.odb scripts/layout_image.py
	$(call layout_image,$(CHIP)/9_eco_2.def,$(CHIP_LEFS),$@,1200,710) > /dev/null 2>&1

# scan shift and four-state reset simulations
# The layout may rewrite its netlists at any time, so the simulations run on copies in build/scan.
SCAN = build/scan
XPROP = build/xprop
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS = $(foreach sram,$(SRAMS),tb/$(sram).sv)
BOND_PAD_MODEL = tests/scan/bondpad_70x70.v
# the chip select idles high; SCAN_SPI_CS_N=0 holds it low through the shift
SCAN_SPI_CS_N ?= 1

$(SCAN)/netlists/ssr_chip_stitch.v: $(CHIP)/5_stitch.odb
	mkdir -p $(@D) && cp $(CHIP)/5_stitch.v $@
$(SCAN)/netlists/ftl_ctrl_stitch.v: $(FTL)/5_stitch.odb
	mkdir -p $(@D) && cp $(FTL)/5_stitch.v $@
$(SCAN)/netlists/ssr_chip_final.v: $(CHIP)/final.odb
	mkdir -p $(@D) && cp $(CHIP)/final.v $@
$(SCAN)/netlists/ftl_ctrl_final.v: $(FTL)/final.odb
	mkdir -p $(@D) && cp $(FTL)/final.v $@
$(SCAN)/netlists/ssr_chip_synth.v: $(CHIP)/synth/synth.v
	mkdir -p $(@D) && cp $< $@
$(SCAN)/netlists/ftl_ctrl_synth.v: $(FTL)/synth/synth.v
	mkdir -p $(@D) && cp $< $@

# $(call need_files,FILES)
need_files = for file in $(1); do test -f $$file || { echo "$$file not found"; exit 1; }; done

# $(call scan_shift,FOLDER,TOP_NETLIST,PARTITION_NETLIST)
scan_shift = rm -rf $(1) && mkdir -p $(1) && $(call need_files,$(KIT_MODELS) $(SRAM_MODELS)) && \
  python3 scripts/scan_trace.py $(2) $(3) $(1) && \
  printf '%s\n' tests/scan/scan_shift_tb.sv $(2) $(3) $(BOND_PAD_MODEL) $(SRAM_MODELS) $(KIT_MODELS) > $(1)/files.f && \
  { $(call simulate,$(1)/files.f,scan_shift_tb,$(1)/shift.log,`cat $(1)/lengths.args` +delays=$(1)/clock_to_q.sdf \
      +spi_cs_n=$(SCAN_SPI_CS_N)); \
    status=$$?; grep -E "^(chain [0-2]:|flash pins|scan shift:)" $(1)/shift.log; \
    test $$status -eq 0 && grep -Eq "^scan shift: [1-9][0-9]* passed, 0 failed$$" $(1)/shift.log; }

# $(call scan_shift_fails,FOLDER,STAGE): a partition flop left out of shift and a flash data driver left on
# in test mode must both be caught
define scan_shift_fails
rm -rf $(1) && mkdir -p $(1)
for level in ssr_chip ftl_ctrl; do \
  sed -f tests/cases/scan_shift_bad.sed $(SCAN)/netlists/$${level}_$(2).v > $(1)/$$level.v; \
  ! cmp -s $(SCAN)/netlists/$${level}_$(2).v $(1)/$$level.v || { echo "the case changes nothing in $$level"; exit 1; }; \
done
@! { $(call scan_shift,$(1)/run,$(1)/ssr_chip.v,$(1)/ftl_ctrl.v); }
grep -q "nand0_dq driven in test mode" $(1)/run/shift.log
grep "^chain 0: .*FAIL$$" $(1)/run/shift.log
endef

# a spare flop taken into use and left off the chains, which the chain trace must report
.PHONY: scan-spare-fails
scan-spare-fails: $(SCAN)/netlists/ssr_chip_final.v $(SCAN)/netlists/ftl_ctrl_final.v tests/cases/scan_spare_used.sed \
  scripts/scan_trace.py
	rm -rf $(SCAN)/spare_bad && mkdir -p $(SCAN)/spare_bad
	sed -f tests/cases/scan_spare_used.sed $(SCAN)/netlists/ssr_chip_final.v > $(SCAN)/spare_bad/ssr_chip.v
	! cmp -s $(SCAN)/netlists/ssr_chip_final.v $(SCAN)/spare_bad/ssr_chip.v || { echo "the case changes nothing"; exit 1; }
	! python3 scripts/scan_trace.py $(SCAN)/spare_bad/ssr_chip.v $(SCAN)/netlists/ftl_ctrl_final.v $(SCAN)/spare_bad/trace \
	  > $(SCAN)/spare_bad/trace.log 2>&1
	grep "FAIL: 1 scan flops of the top on no chain, the first spare_0_12" $(SCAN)/spare_bad/trace.log

.PHONY: scan-shift scan-shift-fails scan-shift-routed scan-shift-routed-fails
scan-shift: $(SCAN)/netlists/ssr_chip_stitch.v $(SCAN)/netlists/ftl_ctrl_stitch.v
	@$(call scan_shift,$(SCAN)/run,$(SCAN)/netlists/ssr_chip_stitch.v,$(SCAN)/netlists/ftl_ctrl_stitch.v)

scan-shift-fails: $(SCAN)/netlists/ssr_chip_stitch.v $(SCAN)/netlists/ftl_ctrl_stitch.v tests/cases/scan_shift_bad.sed
	$(call scan_shift_fails,$(SCAN)/bad,stitch)

scan-shift-routed: $(SCAN)/netlists/ssr_chip_final.v $(SCAN)/netlists/ftl_ctrl_final.v
	@$(call scan_shift,$(SCAN)/routed,$(SCAN)/netlists/ssr_chip_final.v,$(SCAN)/netlists/ftl_ctrl_final.v)

scan-shift-routed-fails: $(SCAN)/netlists/ssr_chip_final.v $(SCAN)/netlists/ftl_ctrl_final.v tests/cases/scan_shift_bad.sed
	$(call scan_shift_fails,$(SCAN)/routed_bad,final)

# $(call xprop,FOLDER,FILES)
xprop = rm -rf $(1) && mkdir -p $(1) && $(call need_files,$(2)) && \
  printf '%s\n' tests/xprop/xprop_tb.sv $(2) > $(1)/files.f && \
  { $(call simulate_untimed,$(1)/files.f,xprop_tb,$(1)/xprop.log,); \
    status=$$?; grep -E "after reset|UNKNOWN|^xprop:" $(1)/xprop.log; \
    test $$status -eq 0 && grep -Eq "^xprop: [1-9][0-9]* passed, 0 failed$$" $(1)/xprop.log; }

.PHONY: xprop xprop-rtl xprop-netlist xprop-routed xprop-fails xprop-routed-fails
xprop: xprop-rtl xprop-netlist
xprop-rtl:
	@$(call xprop,$(XPROP)/rtl,$(CHIP_SOURCES) $(SRAM_MODELS) $(KIT_MODELS))
xprop-netlist: $(SCAN)/netlists/ssr_chip_synth.v $(SCAN)/netlists/ftl_ctrl_synth.v
	@$(call xprop,$(XPROP)/netlist,$^ $(SRAM_MODELS) $(KIT_MODELS))
xprop-routed: $(SCAN)/netlists/ssr_chip_final.v $(SCAN)/netlists/ftl_ctrl_final.v
	@$(call xprop,$(XPROP)/routed,$^ $(BOND_PAD_MODEL) $(SRAM_MODELS) $(KIT_MODELS))

# a playback strobe register without its reset value must be caught
xprop-fails: tests/cases/xprop_pb_clk_unreset.sed
	rm -rf $(XPROP)/bad && mkdir -p $(XPROP)/bad
	sed -f $< rtl/pb_port.sv > $(XPROP)/bad/pb_port.sv
	! cmp -s rtl/pb_port.sv $(XPROP)/bad/pb_port.sv || { echo "the case changes nothing in pb_port.sv"; exit 1; }
	@! { $(call xprop,$(XPROP)/bad/run,$(filter-out rtl/pb_port.sv,$(CHIP_SOURCES)) $(XPROP)/bad/pb_port.sv $(SRAM_MODELS) $(KIT_MODELS)); }
	grep "^pb_clk: UNKNOWN" $(XPROP)/bad/run/xprop.log

# every run of the bench in four states, on the RTL with the kit's cell and pad models
# A run passes when the simulator exits 0 and the run's last line is BENCH PASS.
BENCH4 = build/bench4
bench_value = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' designs/ssr_chip.json $(1))
CHIP_BENCH = $(call bench_value,files)

# $(call bench_four_state,FOLDER,DESIGN_FILES)
bench_four_state = rm -rf $(1) && mkdir -p $(1) && $(call need_files,$(2) $(CHIP_BENCH) $(KIT_MODELS)) && \
  printf '%s\n' $(KIT_MODELS) $(2) $(CHIP_BENCH) > $(1)/files.f && \
  python3 -c 'import json; print("\n".join(json.load(open("designs/ssr_chip.json"))["bench"]["plusargs"]))' > $(1)/runs.txt && \
  runs=0; failed=0; \
  while read -r plusargs; do \
    runs=$$((runs + 1)); log=$(1)/run$$runs.log; \
    if { $(call simulate_untimed,$(1)/files.f,ssr_chip_tb,$$log,--timescale 1ns/1ps -DFUNCTIONAL $$plusargs +period_ns=10); } \
       && ! grep -q "BENCH FAIL" $$log && test "`tail -1 $$log`" = "BENCH PASS"; then \
      echo "$$plusargs: pass"; \
    else \
      echo "$$plusargs: FAIL ($$log)"; failed=$$((failed + 1)); \
    fi; \
  done < $(1)/runs.txt; \
  echo "bench in four states: $$runs runs, $$failed failed"; \
  test $$runs -gt 0 && test $$failed -eq 0

# The bench's MBIST run on the RTL with the kit's own SRAM models in place of the bench's, beside the same run
# with the bench's models in the same simulator. The clean MBIST must report no failing macro, in the same
# cycles and with the same MBIST_STATUS, under both. The kit's models cannot plant a fault, so that run must go
# on to the planted-fault step and find no fail bit there. The case breaks the kit model's BIST data mux in a
# run-time copy, and the clean run must then differ.
MBIST_KIT = build/mbist_kit
KIT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_SRAM_CORE = $(KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_SRAM_MODELS = $(foreach sram,$(SRAMS),$(KIT_SRAM_DIR)/$(sram).v)
MBIST_KIT_ARGS = --timescale 1ns/1ps -DFUNCTIONAL +test=mbist +macro_fault=u_state1 +macro_fault_row=700 \
  +macro_fault_bit=37 +macro_fault_from=2 +period_ns=10
# $(call mbist_run,FOLDER,SRAM_MODEL_FILES): the run, whose bench check may fail; prints its MBIST_STATUS lines
mbist_run = rm -rf $(1) && mkdir -p $(1) && $(call need_files,$(2) $(KIT_MODELS)) && \
  printf '%s\n' $(KIT_MODELS) $(2) $(CHIP_SOURCES) $(filter-out $(SRAM_MODELS),$(CHIP_BENCH)) > $(1)/files.f && \
  { $(call simulate_untimed,$(1)/files.f,ssr_chip_tb,$(1)/run.log,$(MBIST_KIT_ARGS)); } ; \
  echo "$(1):"; grep "^MBIST_STATUS\|^FIGURE mbist_cycles\|^ERROR" $(1)/run.log
# $(call mbist_same,BENCH_MODEL_FOLDER,KIT_MODEL_FOLDER)
mbist_same = clean=`grep "^MBIST_STATUS .* after the clean run: " $(1)/run.log`; \
  test -n "$$clean" && echo "$$clean" | grep -q "failing macros none$$" && grep -qxF "$$clean" $(2)/run.log && \
  grep -q "planted fault in u_state1: MBIST_STATUS fail bits 000, expected 020" $(2)/run.log

.PHONY: mbist-kit-sram mbist-kit-sram-fails
mbist-kit-sram:
	@$(call mbist_run,$(MBIST_KIT)/bench,$(SRAM_MODELS))
	@$(call mbist_run,$(MBIST_KIT)/kit,$(KIT_SRAM_MODELS) $(KIT_SRAM_CORE))
	@$(call mbist_same,$(MBIST_KIT)/bench,$(MBIST_KIT)/kit) && echo "clean MBIST alike with the kit's SRAM models"

mbist-kit-sram-fails: mbist-kit-sram
	rm -rf $(MBIST_KIT)/bad && mkdir -p $(MBIST_KIT)/bad
	sed 's/assign DIN_MUX=(A_BIST_EN==1.b1)?A_BIST_DIN:A_DIN;/assign DIN_MUX=A_DIN;/' $(KIT_SRAM_CORE) > $(MBIST_KIT)/bad/core.v
	! cmp -s $(KIT_SRAM_CORE) $(MBIST_KIT)/bad/core.v || { echo "the case changes nothing in the core model"; exit 1; }
	@$(call mbist_run,$(MBIST_KIT)/bad/run,$(KIT_SRAM_MODELS) $(MBIST_KIT)/bad/core.v)
	@! { $(call mbist_same,$(MBIST_KIT)/bench,$(MBIST_KIT)/bad/run); } && echo "the broken model's clean MBIST differs"

.PHONY: bench-four-state bench-four-state-fails
bench-four-state:
	@$(call bench_four_state,$(BENCH4)/rtl,$(CHIP_SOURCES))

# the playback strobe register without its reset value stays unknown, so playback never ends
bench-four-state-fails: tests/cases/xprop_pb_clk_unreset.sed
	rm -rf $(BENCH4)/bad && mkdir -p $(BENCH4)/bad
	sed -f $< rtl/pb_port.sv > $(BENCH4)/bad/pb_port.sv
	! cmp -s rtl/pb_port.sv $(BENCH4)/bad/pb_port.sv || { echo "the case changes nothing in pb_port.sv"; exit 1; }
	@! { $(call bench_four_state,$(BENCH4)/bad/run,$(filter-out rtl/pb_port.sv,$(CHIP_SOURCES)) $(BENCH4)/bad/pb_port.sv); } \
	  > $(BENCH4)/bad/result.txt; status=$$?; cat $(BENCH4)/bad/result.txt; exit $$status
	grep -q "^+test=workload +seed=1: FAIL" $(BENCH4)/bad/result.txt

# the same register in the routed top, with its reset pin tied off
xprop-routed-fails: $(SCAN)/netlists/ssr_chip_final.v $(SCAN)/netlists/ftl_ctrl_final.v tests/cases/xprop_routed_unreset.sed
	rm -rf $(XPROP)/routed_bad && mkdir -p $(XPROP)/routed_bad
	sed -f tests/cases/xprop_routed_unreset.sed $< > $(XPROP)/routed_bad/ssr_chip.v
	! cmp -s $< $(XPROP)/routed_bad/ssr_chip.v || { echo "the case changes nothing in the routed top"; exit 1; }
	@! { $(call xprop,$(XPROP)/routed_bad/run,$(XPROP)/routed_bad/ssr_chip.v $(SCAN)/netlists/ftl_ctrl_final.v $(BOND_PAD_MODEL) $(SRAM_MODELS) $(KIT_MODELS)); }
	grep "^pb_clk: UNKNOWN" $(XPROP)/routed_bad/run/xprop.log

# pad list of the routed top, committed as a document
PADLIST = build/padlist
.PHONY: pad-list
$(PADLIST)/pad_list.rst: $(CHIP)/final.odb scripts/pad_list.py scripts/check_pad_order.py
	mkdir -p $(@D)
	python3 scripts/pad_list.py $(CHIP)/final.def $@

pad-list: $(PADLIST)/pad_list.rst
	cp $< doc/pad_list.rst

# the committed pad list against the specification's table, which needs no build
.PHONY: check-pad-list check-pad-list-fails
check-pad-list:
	python3 scripts/check_pad_order.py doc/plan.rst doc/pad_list.rst

check-pad-list-fails: tests/cases/pad_list_swapped.sed
	mkdir -p $(PADLIST)
	sed -f $< doc/pad_list.rst > $(PADLIST)/pad_list_bad.rst
	! cmp -s doc/pad_list.rst $(PADLIST)/pad_list_bad.rst || { echo "the case changes nothing in doc/pad_list.rst"; exit 1; }
	! python3 scripts/check_pad_order.py doc/plan.rst $(PADLIST)/pad_list_bad.rst > $(PADLIST)/pad_list_bad.log 2>&1
	grep "south pad 4 is nand0_ce_n\[1\], the specification has nand0_ce_n\[0\]" $(PADLIST)/pad_list_bad.log

# pad order of the placed top against the specification's table, and the committed pad list against one
# written afresh from the routed top
.PHONY: check-pad-order check-pad-order-fails
check-pad-order: $(CHIP)/6_detail.odb $(PADLIST)/pad_list.rst check-pad-list
	python3 scripts/check_pad_order.py doc/plan.rst $(CHIP)/6_detail.def
	diff doc/pad_list.rst $(PADLIST)/pad_list.rst || { echo "doc/pad_list.rst is not the routed top's, make pad-list"; exit 1; }

check-pad-order-fails: $(CHIP)/6_detail.odb $(PADLIST)/pad_list.rst check-pad-list-fails
	! python3 scripts/check_pad_order.py tests/cases/pad_order_swapped.rst $(CHIP)/6_detail.def > $(CHIP)/pad_order_bad.log 2>&1
	grep -q "west pad 5 is spi_sck, the specification has spi_cs_n" $(CHIP)/pad_order_bad.log
	! diff $(PADLIST)/pad_list_bad.rst $(PADLIST)/pad_list.rst > $(PADLIST)/pad_list_stale.log
	grep "nand0_ce_n\[0\]" $(PADLIST)/pad_list_stale.log

# five-edge table lookup on the routed top's netlist, and a macro read enable one register late that it must catch
LOOKUP = build/lookup
.PHONY: check-lookup check-lookup-fails
check-lookup: $(CHIP)/final.odb scripts/check_lookup.py
	python3 scripts/check_lookup.py --view $(FTL)/views/ftl_ctrl_typ.lib $(CHIP)/final.v

check-lookup-fails: $(CHIP)/final.odb scripts/check_lookup.py tests/cases/lookup_extra_stage.sed
	mkdir -p $(LOOKUP)
	sed -f tests/cases/lookup_extra_stage.sed $(CHIP)/final.v > $(LOOKUP)/final_bad.v
	! cmp -s $(CHIP)/final.v $(LOOKUP)/final_bad.v || { echo "the case changes nothing in final.v"; exit 1; }
	! python3 scripts/check_lookup.py --view $(FTL)/views/ftl_ctrl_typ.lib $(LOOKUP)/final_bad.v > $(LOOKUP)/bad.log 2>&1
	grep -q "through u_map0: paths of 6 edges" $(LOOKUP)/bad.log
	tail -1 $(LOOKUP)/bad.log

# whole sign-off
# Both levels are built to their GDS from this checkout, the sign-off command judges each, and the top a
# second time for power and IR drop in mode mbist. The project's own checks follow. Every step runs, and
# the target fails at the end if any of them failed.
own_checks = flat-timing flat-timing-fails scan-shift-routed scan-shift-routed-fails scan-spare-fails xprop-routed xprop-routed-fails \
  check-lookup check-lookup-fails chip-clock-check-routed check-clock-tree-fails chip-floorplan-check \
  chip-floorplan-check-fails check-floorplan-fails check-pad-order check-pad-order-fails check-redundancy check-redundancy-fails \
  check-macro-controls check-macro-controls-fails \
  bench-four-state bench-four-state-fails chip-utilization handoff-fails mbist-kit-sram mbist-kit-sram-fails \
  capture-timing capture-timing-fails boundary-timing boundary-timing-fails chip-wide-space wide-space-fails
# RELEASE=1 judges both levels at the release bars, where an open item fails.
release_flag = $(if $(RELEASE),--release)
.PHONY: signoff own-checks
# The own checks run from a line of their own, since make runs a line that calls it even under -n.
signoff: ftl-gds ftl-views chip-gds
	mkdir -p build/signoff
	git describe --always --dirty --abbrev=7 > build/signoff/commit
	status=0; \
	signoff run signoff/ftl_ctrl.toml $(release_flag) -j $(THREADS) || status=1; \
	signoff run signoff/ssr_chip.toml $(release_flag) -j $(THREADS) || status=1; \
	signoff run signoff/ssr_chip_mbist.toml --only power,ir -j $(THREADS) || status=1; \
	echo $$status > build/signoff/runs_failed
	$(MAKE) -k own-checks; status=$$?; test $$status -eq 0 && test `cat build/signoff/runs_failed` -eq 0

own-checks: $(own_checks)

# hand-off views of both levels, one session for each corner or mode
$(CHIP)/views/ssr_chip.lef: $(CHIP)/final.odb $(foreach corner,slow typ fast,$(CHIP)/spef/$(corner).spef) \
  flow/ssr_chip_views.tcl constraints/ssr_chip/views.sdc $(CHIP_SDC)
	for corner in slow typ fast; do \
	  $(chip_env) SDC=constraints/ssr_chip/views.sdc FROM=final CORNERS=$$corner \
	    $(call route,flow/ssr_chip_views.tcl,$(CHIP)/views_$$corner.log); \
	done

$(FTL)/sdc/ftl_ctrl_%.sdc: $(FTL)/final.odb flow/write_sdc.tcl $(FTL_SDC)
	$(ftl_env) SDC=constraints/ftl_ctrl/$*.sdc FROM=final CORNERS=slow MODE=$* $(call route,flow/write_sdc.tcl,$(FTL)/sdc_$*.log)

$(CHIP)/sdc/ssr_chip_%.sdc: $(CHIP)/final.odb flow/write_sdc.tcl $(CHIP_SDC)
	$(chip_env) SDC=constraints/ssr_chip/$*.sdc FROM=final CORNERS=slow MODE=$* $(call route,flow/write_sdc.tcl,$(CHIP)/sdc_$*.log)

$(CHIP)/ssr_chip_pads.csv: $(CHIP)/final.odb scripts/pad_list.py scripts/check_pad_order.py
	python3 scripts/pad_list.py $(CHIP)/final.def $@

# Each level goes out with its GDS, LEF, Liberty, netlist, parasitics and constraints, the die with its pad
# list, and both with the reports of the sign-off runs that judged exactly these files.
HANDOFF = build/handoff
handoff_views = ftl_ctrl/ftl_ctrl.gds=$(FTL)/final.gds ftl_ctrl/ftl_ctrl.v=$(FTL)/final.v \
  ftl_ctrl/ftl_ctrl.lef=$(FTL)/views/ftl_ctrl.lef \
  $(foreach corner,slow typ fast,ftl_ctrl/ftl_ctrl_$(corner).lib=$(FTL)/views/ftl_ctrl_$(corner).lib \
    ftl_ctrl/ftl_ctrl_$(corner).spef=$(FTL)/spef/$(corner).spef) \
  $(foreach mode,func shift,ftl_ctrl/ftl_ctrl_$(mode).sdc=$(FTL)/sdc/ftl_ctrl_$(mode).sdc) \
  ssr_chip/ssr_chip.gds=$(CHIP)/final.gds ssr_chip/ssr_chip.v=$(CHIP)/final.v \
  ssr_chip/ssr_chip.lef=$(CHIP)/views/ssr_chip.lef ssr_chip/ssr_chip_pads.csv=$(CHIP)/ssr_chip_pads.csv \
  $(foreach corner,slow typ fast,ssr_chip/ssr_chip_$(corner).lib=$(CHIP)/views/ssr_chip_$(corner).lib \
    ssr_chip/ssr_chip_$(corner).spef=$(CHIP)/spef/$(corner).spef) \
  $(foreach mode,func mbist shift,ssr_chip/ssr_chip_$(mode).sdc=$(CHIP)/sdc/ssr_chip_$(mode).sdc)
handoff_sources = $(filter-out %.lib,$(foreach view,$(handoff_views),$(lastword $(subst =, ,$(view))))) \
  $(FTL)/views/ftl_ctrl.lef $(CHIP)/views/ssr_chip.lef
signoff_runs = build/signoff/ftl_ctrl build/signoff/ssr_chip build/signoff/ssr_chip_mbist
.PHONY: handoff handoff-fails mode-reports
handoff: $(handoff_sources) scripts/handoff.py scripts/mode_reports.py
	python3 scripts/handoff.py $(HANDOFF) $(addprefix --view ,$(handoff_views)) $(addprefix --run ,$(signoff_runs)) \
	  --commit build/signoff/commit

# The hand-off refuses a run whose inputs have changed since: here a copy of the partition's run that
# names one input with another digest.
handoff-fails: scripts/handoff.py
	rm -rf build/handoff_bad && mkdir -p build/handoff_bad/ftl_ctrl
	python3 -c 'import json, sys; run = json.load(open(sys.argv[1])); name = sorted(run["inputs"])[0]; \
	  run["inputs"][name] = "0" * 64; json.dump(run, open(sys.argv[2], "w"))' \
	  build/signoff/ftl_ctrl/report.json build/handoff_bad/ftl_ctrl/report.json
	! python3 scripts/handoff.py build/handoff_bad/out --run build/handoff_bad/ftl_ctrl > build/handoff_bad/out.log 2>&1
	grep -q "ftl_ctrl was run on other files than these" build/handoff_bad/out.log

# the excerpt of the sign-off runs by level and mode that runs/ keeps
mode-reports: scripts/mode_reports.py
	python3 scripts/mode_reports.py --out runs/reports_by_mode.rst --commit build/signoff/commit $(signoff_runs)

# metal-only ECO on the routed top
# The change in eco/ is a patch to a copy of the RTL and bench, which the RTL check and the bench read, and a
# netlist edit that the ECO stage maps onto cells already placed. The same edit on the synthesized netlist
# gives the netlist that the changed layout must equal. The ECO has a build folder and a sign-off
# configuration of its own, and is not part of make signoff.
ECO ?= metal_revision_1
ECO_BUILD = build/eco
ECO_CHIP = $(ECO_BUILD)/ssr_chip

$(ECO_BUILD)/src/patched: eco/$(ECO).patch $(CHIP_SOURCES) $(wildcard tb/*) designs/ssr_chip.json scripts/eco_design.py
	rm -rf $(ECO_BUILD)/src && mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb $(ECO_BUILD)/src/
	patch -p1 -d $(ECO_BUILD)/src < eco/$(ECO).patch
	python3 scripts/eco_design.py designs/ssr_chip.json $(ECO_BUILD)/src $(ECO_BUILD)/ssr_chip.json
	echo $(ECO) > $@

# Synthesis of the patched copy draws every cell anew, and equivalence of the changed layout with it left a
# register of the Chien search undecided (runs/eco_trial.rst), so the golden netlist is the synthesized one
# with the same edit.
$(ECO_CHIP)/synth/synth.v: $(CHIP)/synth/synth.v eco/$(ECO).tcl flow/eco_netlist.tcl flow/eco_edit.tcl flow/metal_ties.tcl \
  $(FTL)/views/ftl_ctrl.lef
	mkdir -p $(ECO_CHIP)/synth
	ln -sfn $(abspath $(FTL)) $(ECO_BUILD)/ftl_ctrl
	$(chip_env) BUILD=$(ECO_CHIP) SDC=constraints/ssr_chip/func.sdc FROM= CHANGE=eco/$(ECO).tcl \
	  $(call route,flow/eco_netlist.tcl,$(ECO_CHIP)/synth/eco_netlist.log)
	grep "^change:" $(ECO_CHIP)/synth/eco_netlist.log

$(ECO_CHIP)/final.odb: $(CHIP)/final.odb eco/$(ECO).tcl flow/eco_metal.tcl flow/eco_edit.tcl
	mkdir -p $(ECO_CHIP)
	cp $(CHIP)/final.odb $(ECO_CHIP)/start.odb
	ln -sfn $(abspath $(FTL)) $(ECO_BUILD)/ftl_ctrl
	$(chip_env) BUILD=$(ECO_CHIP) SDC=constraints/ssr_chip/func.sdc FROM=start CHANGE=eco/$(ECO).tcl \
	  $(call route,flow/eco_metal.tcl,$(ECO_CHIP)/eco.log)
	grep "^change:" $(ECO_CHIP)/eco.log

eco_die = $$(awk '/^DIEAREA/ {print $$$(1) / 1000}' $(ECO_CHIP)/final.def)
$(ECO_CHIP)/final.gds: $(ECO_CHIP)/final.odb $(FTL)/final.gds scripts/def_to_gds.py scripts/fill_tiles.py
	$(call stream,$(ECO_CHIP)/final.def,$(abspath $(CHIP_LEFS)),$(CHIP_GDS),ssr_chip,$(ECO_CHIP)/streamed.gds,$(ECO_CHIP)/stream.log)
	$(call seal_ring,$(call eco_die,7),$(call eco_die,8),$(ECO_CHIP)/streamed.gds,$(ECO_CHIP)/sealed.gds,$(ECO_CHIP)/seal_ring.log)
	$(call tile_fill,$(ECO_CHIP)/sealed.gds,$@,$(ECO_CHIP)/fill.log)

.PHONY: eco eco-signoff
eco: $(ECO_BUILD)/src/patched $(ECO_CHIP)/synth/synth.v $(ECO_CHIP)/final.gds

# the checks that a metal-only change must pass, on the changed layout against the routed top
eco_checks = frozen,design,bench,gatesim,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
eco-signoff: eco
	signoff run signoff/ssr_chip_eco.toml --only $(eco_checks) --out build/signoff/ssr_chip_eco -j $(THREADS)
