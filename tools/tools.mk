# kit views
FLOW_HOME ?= /opt/orfs/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM
ASAP7_LEF = $(ASAP7)/lef

# slow corner, every flavour the layout may use
ss_libs = $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
MACRO_LIBS = $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib
LAYOUT_LIBS = $(foreach vt,LVT RVT SLVT,$(call ss_libs,$(vt))) $(MACRO_LIBS)

# synthesis: LVT and SLVT logic, RVT sequential cells for the instantiated clock gate, macros last
SYNTH_LIBS = $(call ss_libs,LVT) $(call ss_libs,SLVT) $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/fakeregfile_128x64.lef \
  $(ASAP7_LEF)/fakeram7_256x32.lef

# synthesis: $(1) output folder, $(2) RTL files
SYNTHESIZE = EGR_BUILD=$(1) EGR_THREADS=$(EGR_THREADS) EGR_RTL="$(2)" EGR_SDC_FUNC=$(SDC_FUNC) \
  EGR_SYNTH_LIBS="$(SYNTH_LIBS)" EGR_SYNTH_LEFS="$(SYNTH_LEFS)" \
  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1

# layout: $(1) stage, run from the project root
PNR_STAGE = EGR_BUILD=$(B) EGR_THREADS=$(EGR_THREADS) EGR_SDC_FUNC=$(SDC_FUNC) \
  laypnr -exit -no_splash -threads $(EGR_THREADS) -log $(B)/logs/$(1).log flow/$(1).tcl > /dev/null

# a layout script outside the stages, run from the project root
PNR_SCRIPT = EGR_BUILD=$(B) EGR_THREADS=$(EGR_THREADS) EGR_SDC_FUNC=$(SDC_FUNC) \
  laypnr -exit -no_splash -threads $(EGR_THREADS)

# simulation
SIM = poppy sim
SIM_VERILATE = poppy verilate

# four-state simulation of a file list, cells without timing: $(1) file list, $(2) top, $(3) plusargs
SIMULATE = $(SIM) -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

# equivalence job and the scan hold of the placed netlist
EQUIV_JOB = tools/eqcheck.yaml
EQUIV_SCAN_HOLD = constants: {scan_en: 0}

# Equivalence of a netlist with the RTL: $(1) work folder, $(2) netlist, $(3)
# output ports that the layout rewired (taken off both sides), $(4) inputs held
# constant. The checker refuses links and inputs in its own folder, so it runs
# in the real folder with every input copied one level below.
define EQUIVALENCE
@rm -rf $(1)
@mkdir -p $(1)/in
@gatesyn ref --top egr $(foreach lib,$(LAYOUT_LIBS),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
@python3 scripts/drop_ports.py $(2) $(3) > $(1)/in/net.v
@cp -r $(B)/synth_stages $(1)/in/stages
@sed -e 's|@LIBERTY@|$(foreach lib,$(LAYOUT_LIBS),$(lib),)|; s|,]|]|' \
  -e 's|@CONSTANTS@|$(4)|' -e 's|@THREADS@|$(EGR_THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
@cd $$(readlink -f $(1)) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -n 5 equiv.out; exit $$status
endef

# The same comparison as a bad case, which passes only where the checker ends with a verdict other than
# equivalent (exit 1, different, or 2, no answer), so that a crash or a missing input does not count:
# $(1) to $(5) as for EQUIVALENCE_NETLISTS
define EQUIVALENCE_NETLISTS_BAD
@rm -rf $(1)
@mkdir -p $(1)/in
@python3 scripts/drop_ports.py $(2) $(4) > $(1)/in/ref.v
@python3 scripts/drop_ports.py $(3) $(4) > $(1)/in/net.v
@: > $(1)/in/ref.v.boxes
@sed -e '/^hints:/d' -e 's|@LIBERTY@|$(foreach lib,$(LAYOUT_LIBS),$(lib),)|; s|,]|]|' \
  -e 's|@CONSTANTS@|$(5)|' -e 's|@THREADS@|$(EGR_THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
@cd $$(readlink -f $(1)) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -n 1 equiv.out; \
  case $$status in \
    1|2) echo "PASS  bad case: $(3) is not proved equal to $(2) (exit $$status)" ;; \
    *) echo "FAIL  bad case: exit $$status, where 1 or 2 was expected"; exit 1 ;; \
  esac
endef

# Equivalence of a netlist with another that has the same registers, such as a patched layout's netlist with
# the synthesized netlist of the changed RTL: $(1) work folder, $(2) reference netlist, $(3) netlist, $(4)
# output ports taken off both, $(5) inputs held constant
define EQUIVALENCE_NETLISTS
@rm -rf $(1)
@mkdir -p $(1)/in
@python3 scripts/drop_ports.py $(2) $(4) > $(1)/in/ref.v
@python3 scripts/drop_ports.py $(3) $(4) > $(1)/in/net.v
@: > $(1)/in/ref.v.boxes
@sed -e '/^hints:/d' -e 's|@LIBERTY@|$(foreach lib,$(LAYOUT_LIBS),$(lib),)|; s|,]|]|' \
  -e 's|@CONSTANTS@|$(5)|' -e 's|@THREADS@|$(EGR_THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
@cd $$(readlink -f $(1)) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -n 5 equiv.out; exit $$status
endef
