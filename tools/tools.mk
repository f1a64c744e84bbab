# $(call synthesize,TOP,OUT,SDC,SOURCES,MACROS,BLACKBOXES)
synthesize = mkdir -p $(2) && rm -rf $(2)/stages && \
  MACRO_NAMES="$(5)" BLACKBOXES="$(6)" gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -30 $(2)/synth.log; exit 1; }

# $(call route,SCRIPT,LOG): one stage script in a fresh router session
route = laypnr -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call reference,TOP,OUT,SOURCES,LIBS,REMOVED_PORTS)
reference = gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
  -o $(2)/ref.v --findings $(2)/ref.findings $(3) > $(2)/ref.log 2>&1 || { tail -30 $(2)/ref.log; exit 1; }

# $(call prove,FOLDER): the job file lies in FOLDER, which must be a real path
prove = cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 $(1)/eqcheck.log; test $$status -eq 0

# $(call equivalence,TOP,FOLDER,NETLIST,SOURCES,LIBS,CLOCKS,SCAN_OUTPUTS,STAGES)
# The checker refuses linked paths and inputs in its own folder, so FOLDER is a real path and the
# inputs go one folder below it.
comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  $(call reference,$(1),$(2)/in,$(4),$(5),$(7)) && \
  python3 tools/strip_ports.py $(3) $(2)/in/net.v $(1) $(7) && \
  cp -r $(8) $(2)/in/st && \
  sed -e "s|TOP|$(1)|g" -e "s|LIBS|$(call quoted,$(5))|" -e "s|CLOCKS|$(call quoted,$(6))|" tools/eqcheck_job.yaml > $(2)/job.yaml && \
  $(call prove,$(2))

# $(call stream,DEF,LEFS,CELL_GDS,TOP,GDS,LOG): the routed DEF with the kit's drawn cells, by KLayout
stream = klayout -zz -r scripts/def_to_gds.py -rd def_file=$(1) -rd lefs="$(2)" -rd cell_gds="$(3)" \
  -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd top=$(4) -rd gds=$(5) > $(6) 2>&1 || { tail -30 $(6); exit 1; }

# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS): compiles and runs at once, with the cells' timing
# paths on, so that an SDF file named by the bench can annotate them
simulate = command -v poppy > /dev/null || { echo "poppy is not on PATH"; exit 1; }; \
  poppy sim -f $(1) --top $(2) $(4) > $(3) 2>&1

# $(call simulate_untimed,FILE_LIST,TOP,LOG,PLUSARGS): the same in zero delay, which lets a netlist start from X
simulate_untimed = command -v poppy > /dev/null || { echo "poppy is not on PATH"; exit 1; }; \
  poppy sim -nospecify -f $(1) --top $(2) $(4) > $(3) 2>&1

# the kit's own KLayout scripts, which want its technology and PDK set
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
kit_scripts = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

# $(call seal_ring,WIDTH,HEIGHT,IN_GDS,OUT_GDS,LOG): the kit's seal ring around a die of that size, in um.
# The script's width runs along y.
seal_ring = $(kit_klayout) -r $(kit_scripts)/sealring.py -rd width=$(2) -rd height=$(1) -rd input=$(3) \
  -rd output=$(4) > $(5) 2>&1 || { tail -30 $(5); exit 1; }

# $(call tile_fill,IN_GDS,OUT_GDS,LOG): fill tiles inside the seal ring
tile_fill = klayout -zz -r scripts/fill_tiles.py -rd input=$(1) -rd output=$(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# $(call block_fill,IN_GDS,OUT_GDS,LOG): fill tiles inside a hardened block's outline
block_fill = klayout -zz -r scripts/fill_tiles.py -rd input=$(1) -rd output=$(2) -rd block=1 > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# $(call density,GDS,TOP,FOLDER,LOG): the kit's density rules alone
density = python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(1) --topcell=$(2) \
  --run_dir=$(3) --density_only --density_thr=$(THREADS) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
