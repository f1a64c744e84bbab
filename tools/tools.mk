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
