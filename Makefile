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

$(FTL)/6_detail.odb: $(FTL)/5_stitch.odb flow/detail_place.tcl
	$(ftl_env) SDC=constraints/ftl_ctrl/layout.sdc FROM=5_stitch $(call route,flow/detail_place.tcl,$(FTL)/6_detail.log)

$(FTL)/views/ftl_ctrl.lef: $(FTL)/6_detail.odb flow/ftl_ctrl_views.tcl constraints/ftl_ctrl/views.sdc
	for corner in slow typ fast; do \
	  $(ftl_env) SDC=constraints/ftl_ctrl/views.sdc FROM=6_detail CORNERS=$$corner \
	    $(call route,flow/ftl_ctrl_views.tcl,$(FTL)/7_views_$$corner.log); \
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

.PHONY: ftl-synth ftl-place ftl-detail ftl-views
ftl-synth: $(FTL)/synth/synth.v
ftl-place: $(FTL)/5_stitch.odb
ftl-detail: $(FTL)/6_detail.odb
ftl-views: $(FTL)/views/ftl_ctrl.lef
ftl: ftl-views

# equivalence of the stitched partition with its RTL
STD_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: ftl-equivalence
ftl-equivalence: $(FTL)/5_stitch.odb
	$(call equivalence,ftl_ctrl,$(realpath build)/ftl_ctrl/equivalence,$(FTL)/5_stitch.v,$(FTL_SOURCES),$(STD_SLOW_LIB),clk,scan_out,$(FTL)/synth/stages)

# floorplan and scan targets
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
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
CHIP_SDC = $(wildcard constraints/ssr_chip/*.sdc)
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
$(CHIP)/synth/sources.txt: SOURCES = $(CHIP_SOURCES)

$(CHIP)/synth/synth.v: $(CHIP_SOURCES) $(CHIP_SDC) tools/synth.tcl $(CHIP)/synth/sources.txt
	$(call synthesize,ssr_chip,$(CHIP)/synth,constraints/ssr_chip/func.sdc,$(CHIP_SOURCES),$(SRAMS),ftl_ctrl)

.PHONY: chip-synth
chip-synth: $(CHIP)/synth/synth.v

chip_env = DESIGN=ssr_chip BUILD=$(CHIP) NETLIST=$(CHIP)/synth/synth.v MACROS="$(SRAMS)" PADS=1 BLOCKS=ftl_ctrl \
  SIGNAL_LAYERS=Metal2-TopMetal1 PLACE_DENSITY=0.60 \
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

$(CHIP)/6_detail.odb: $(CHIP)/5_stitch.odb flow/detail_place.tcl
	$(chip_env) SDC=constraints/ssr_chip/func.sdc FROM=5_stitch $(call route,flow/detail_place.tcl,$(CHIP)/6_detail.log)

CHIP_LEFS = $(FTL_LEFS) $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(foreach sram,$(SRAMS),$(PLATFORM_LEF)/$(sram).lef) $(FTL)/views/ftl_ctrl.lef

.PHONY: chip-floorplan-check
chip-floorplan-check: $(CHIP)/6_detail.odb
	$(call check_floorplan,ssr_chip,$(CHIP)/6_detail.def,$(CHIP_LEFS),$(CHIP)/scan_chains.txt,Metal2-TopMetal1,) > $(CHIP)/floorplan_check.log 2>&1 \
	  || { grep "floorplan check" $(CHIP)/floorplan_check.log; exit 1; }
	grep -E "utilization|chain lengths|um$$|floorplan check" $(CHIP)/floorplan_check.log

.PHONY: chip-place chip-detail
chip-place: $(CHIP)/5_stitch.odb
chip-detail: $(CHIP)/6_detail.odb
chip: chip-detail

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

# layout pictures, drawn by KLayout from the placed DEF
layout_image = klayout -zz -r scripts/layout_image.py -rd def_file=$(1) -rd lefs="$(2)" -rd image=$(3) \
  -rd flow_home=$(FLOW_HOME) -rd width=$(4) -rd height=$(5)
runs/ftl_ctrl_placed.png: $(FTL)/6_detail.odb scripts/layout_image.py
	$(call layout_image,$(FTL)/6_detail.def,$(FTL_LEFS),$@,1000,520) > /dev/null 2>&1

# triplicated registers kept apart in the top's netlists, and a merged set that the check must catch
.PHONY: check-redundancy check-redundancy-fails
check-redundancy: $(CHIP)/synth/synth.v
	for netlist in $< $(wildcard $(CHIP)/5_stitch.v $(CHIP)/6_detail.v); do \
	  status=0; python3 scripts/check_redundancy.py $$netlist > $(CHIP)/redundancy.log 2>&1 || status=1; \
	  echo "$$netlist: `tail -1 $(CHIP)/redundancy.log`"; \
	  [ $$status -eq 0 ] || { grep "^FAIL" $(CHIP)/redundancy.log; exit 1; }; \
	done

check-redundancy-fails:
	mkdir -p $(CHIP)
	! python3 scripts/check_redundancy.py tests/cases/redundancy_merged.v > $(CHIP)/redundancy_bad.log 2>&1
	grep -m 3 "^FAIL" $(CHIP)/redundancy_bad.log

# the protocol models, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model

# continuous integration
# The partition runs through global placement and stitching, with its design checks, equivalence and
# floorplan check. Each level's constraints are held to their limits by the early sign-off run, and the
# top's netlist keeps its triplicated registers apart.
ci: ci-function ftl-check ftl-equivalence ftl-floorplan-check check-floorplan-fails check-design-fails ci-early \
  check-redundancy check-redundancy-fails

.PHONY: ci-function ci-early
ci-function:
	status=0; \
	signoff run signoff/ftl_ctrl.toml --only lock,design,bench || status=1; \
	signoff run signoff/ssr_chip.toml --only lock,design,bench || status=1; \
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
