REV ?= base
EGR_THREADS ?= 8

# The pfc revision builds from a copy of rtl/, tb/ and model/ with its patches applied. Its file list is
# read from the copy when a recipe needs it, after the src step has run.
ifeq ($(REV),base)
B ?= build/egr
SIGNOFF_CONFIG ?= signoff/egr.toml
RTL_FILES ?= rtl/egr_pkg.sv $(filter-out rtl/egr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SOURCES =
DFT = build/dft
OWN_CHECKS = check-floorplan check-scan check-reset check-slvt check-clock views-check
else ifeq ($(REV),pfc)
B ?= build/egr_pfc
SIGNOFF_CONFIG ?= signoff/egr_pfc.toml
SRC = $(B)/src
RTL_FILES ?= $(SRC)/rtl/egr_pkg.sv $(filter-out $(SRC)/rtl/egr_pkg.sv,$(sort $(shell find $(SRC)/rtl -name '*.sv')))
SOURCES = src
DFT = $(B)/dft
DESIGN = design_pfc.json
# the outline is the base's, so the pfc cells may fill it up to the specification's 50 %
FLOORPLAN_ARGS = --utilization-max 50
OWN_CHECKS = check-floorplan check-scan check-reset check-slvt check-clock revision-match views-check
else ifeq ($(REV),share)
B ?= build/egr_share
SIGNOFF_CONFIG ?= signoff/egr_share.toml
SRC = $(B)/src
RTL_FILES ?= $(SRC)/rtl/egr_pkg.sv $(filter-out $(SRC)/rtl/egr_pkg.sv,$(sort $(shell find $(SRC)/rtl -name '*.sv')))
SOURCES = src
DFT = $(B)/dft
DESIGN = design_share.json
PATCHES ?= eco/share/base_rtl.patch eco/share/base_tb.patch
BEFORE_PATCHES = eco/share/base_tb.patch
START_REV = base
CHANGE = share
CHANGE_CASES = share_after_last share_first_cycle
OWN_CHECKS = check-floorplan check-scan check-reset check-slvt check-clock equiv-final views-check
else ifeq ($(REV),pfc_share)
B ?= build/egr_pfc_share
SIGNOFF_CONFIG ?= signoff/egr_pfc_share.toml
SRC = $(B)/src
RTL_FILES ?= $(SRC)/rtl/egr_pkg.sv $(filter-out $(SRC)/rtl/egr_pkg.sv,$(sort $(shell find $(SRC)/rtl -name '*.sv')))
SOURCES = src
DFT = $(B)/dft
DESIGN = design_pfc_share.json
PATCHES ?= eco/pfc/rtl.patch eco/pfc/tb.patch eco/share/pfc_rtl.patch eco/share/pfc_tb.patch
BEFORE_PATCHES = eco/pfc/rtl.patch eco/pfc/tb.patch eco/share/pfc_tb.patch
START_REV = pfc
CHANGE = share
CHANGE_CASES = share_after_last share_first_cycle
MATCH_BASE = build/egr_share
FLOORPLAN_ARGS = --utilization-max 50
OWN_CHECKS = check-floorplan check-scan check-reset check-slvt check-clock equiv-final revision-match views-check
else ifeq ($(REV),ahb)
B ?= build/egr_ahb
SIGNOFF_CONFIG ?= signoff/egr_ahb.toml
SRC = $(B)/src
RTL_FILES ?= $(SRC)/rtl/egr_pkg.sv $(filter-out $(SRC)/rtl/egr_pkg.sv,$(sort $(shell find $(SRC)/rtl -name '*.sv')))
SOURCES = src
DFT = $(B)/dft
DESIGN = design_ahb.json
PATCHES ?= eco/share/base_rtl.patch eco/share/base_tb.patch eco/ahb/rtl.patch eco/ahb/base_tb.patch
BEFORE_PATCHES = eco/share/base_rtl.patch eco/share/base_tb.patch eco/ahb/base_tb.patch
START_REV = share
CHANGE = ahb
CHANGE_CASES = ahb_reset_wait
OWN_CHECKS = check-floorplan check-scan check-reset check-slvt check-clock equiv-final views-check
else ifeq ($(REV),pfc_ahb)
B ?= build/egr_pfc_ahb
SIGNOFF_CONFIG ?= signoff/egr_pfc_ahb.toml
SRC = $(B)/src
RTL_FILES ?= $(SRC)/rtl/egr_pkg.sv $(filter-out $(SRC)/rtl/egr_pkg.sv,$(sort $(shell find $(SRC)/rtl -name '*.sv')))
SOURCES = src
DFT = $(B)/dft
DESIGN = design_pfc_ahb.json
PATCHES ?= eco/pfc/rtl.patch eco/pfc/tb.patch eco/share/pfc_rtl.patch eco/share/pfc_tb.patch eco/ahb/rtl.patch \
  eco/ahb/pfc_tb.patch
BEFORE_PATCHES = eco/pfc/rtl.patch eco/pfc/tb.patch eco/share/pfc_rtl.patch eco/share/pfc_tb.patch eco/ahb/pfc_tb.patch
START_REV = pfc_share
CHANGE = ahb
CHANGE_CASES = ahb_reset_wait
MATCH_BASE = build/egr_ahb
FLOORPLAN_ARGS = --utilization-max 50
OWN_CHECKS = check-floorplan check-scan check-reset check-slvt check-clock equiv-final revision-match views-check
else
$(error REV is base, pfc, share, pfc_share, ahb or pfc_ahb, not $(REV))
endif

# A change (share, then ahb) is made on the routed layout of the revision before it: its stages start from
# that revision's final database.
ifdef START_REV
START = $(if $(filter base,$(START_REV)),build/egr,build/egr_$(START_REV))
endif
MATCH_BASE ?= build/egr

SDC_FUNC = constraints/egr_func.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))

include tools/tools.mk

STAMP = scripts/stamp.sh
STAGES = floorplan place cts groute route eco finish
FLOW_PICTURES = flow/picture.tcl flow/groute_guides.tcl
FLOW_VIEWS = $(wildcard flow/views_*.tcl)
FLOW_SHARED = $(filter-out $(STAGES:%=flow/%.tcl) $(FLOW_PICTURES) $(FLOW_VIEWS),$(sort $(shell find flow -type f 2>/dev/null)))

.PHONY: src synth floorplan place cts groute route eco finish equiv equiv-synth bench model signoff clean \
  check-floorplan check-stages check-scan check-reset check-slvt check-clock revision-match picture congestion-picture \
  doc-pictures views views-run views-copy views-check

# build/ may be a link to a cache folder that does not exist yet
$(B)/logs:
	mkdir -p $$(readlink -m $(B))/logs

# Each stage keeps the content hashes of its inputs, its own command line
# among them, in a stamp beside its outputs and is skipped when they match,
# whatever the files' dates.
# $(1) stage, $(2) outputs, $(3) inputs, $(4) command
define staged
	@$(file >$(B)/$(1).cmd,$(4))if $(STAMP) check $(B)/$(1).stamp $(2) -- $(3) $(B)/$(1).cmd; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running" && rm -f $(B)/$(1).stamp && $(4) && $(STAMP) write $(B)/$(1).stamp $(3) $(B)/$(1).cmd; \
	fi
endef

# pfc sources: the base's, patched by every patch of eco/pfc but the scheduler trial; share sources: the base's
# or pfc's, patched by the change's patches
ifeq ($(REV),pfc)
PATCHES = $(filter-out eco/pfc/sched_trial.patch,$(sort $(wildcard eco/pfc/*.patch)))
endif
ifdef SRC
SOURCE_FILES = $(sort $(shell find rtl tb model -type f))
COPY_SOURCES = rm -rf $(SRC) && mkdir -p $(SRC) && cp -r rtl tb model $(SRC) \
  $(foreach patch,$(PATCHES),&& patch -p1 --forward --no-backup-if-mismatch -d $(SRC) < $(patch))
src: | $(B)/logs
	$(call staged,src,$(SRC)/rtl/egr.sv,$(SOURCE_FILES) $(PATCHES),$(COPY_SOURCES))
endif

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
synth: $(SOURCES) | $(B)/logs
	$(call staged,synth,$(B)/synth.v,$(SYNTH_INPUTS),$(call SYNTHESIZE,$(B),$(RTL_FILES)))

# layout stages: $(1) stage, $(2) stage before, $(3) its output, $(4) outputs
define layout
$(1): $(2) | $(B)/logs
	$$(call staged,$(1),$(4),$(3) flow/$(1).tcl $(FLOW_SHARED) $(SDC_FILES),$$(call PNR_STAGE,$(1)))
endef

ifndef START_REV
$(eval $(call layout,floorplan,synth,$(B)/synth.v,$(B)/1_floorplan.odb $(B)/1_floorplan.def))
$(eval $(call layout,place,floorplan,$(B)/1_floorplan.odb,$(B)/2_place.odb $(B)/2_place.def $(B)/2_place.v))
$(eval $(call layout,cts,place,$(B)/2_place.odb,$(B)/3_cts.odb))
$(eval $(call layout,groute,cts,$(B)/3_cts.odb,$(B)/4_groute.odb))
$(eval $(call layout,route,groute,$(B)/4_groute.odb,$(B)/5_route.odb))
$(eval $(call layout,eco,route,$(B)/5_route.odb $(B)/5_route.spef,$(B)/5_eco.odb))
else
# The change's stages on the start revision's final database: the netlist patch, placement of new cells with
# every start cell locked, the route of the nets that changed, and a repair by sizing and buffering that
# moves no start cell. The finish stage is the start revision's own.
.PHONY: start patch eco-place eco-route equiv-patch
start:
	$(MAKE) --no-print-directory REV=$(START_REV) finish

# The netlist patch is the change's own script, and the later stages are the share change's, which fit any
# change.
ECO_SCRIPTS = eco/share/procs.tcl flow/scan.tcl $(FLOW_SHARED)
ECO_STAGE = EGR_START=$(START) $(PNR_SCRIPT) -log $(B)/logs/$(1).log $(2) > /dev/null

# $(1) target, $(2) script, $(3) target before, $(4) its output, $(5) outputs
define eco_layout
$(1): $(3) | $(B)/logs
	$$(call staged,$(1),$(5),$(4) $(2) $(ECO_SCRIPTS) $(SDC_FILES),$$(call ECO_STAGE,$(1),$(2)))
endef

$(eval $(call eco_layout,patch,eco/$(CHANGE)/patch.tcl,start synth,$(START)/6_final.odb,\
  $(B)/5_patch.odb $(B)/5_patch.v $(B)/5_patch_removed.txt $(B)/5_patch_nets.txt))
$(eval $(call eco_layout,eco-place,eco/share/place.tcl,patch,$(B)/5_patch.odb $(B)/5_patch_added.txt,$(B)/5_patch_place.odb))
$(eval $(call eco_layout,eco-route,eco/share/route.tcl,eco-place,$(B)/5_patch_place.odb $(B)/5_patch_nets.txt,\
  $(B)/5_route.odb $(B)/5_route.spef))
$(eval $(call eco_layout,eco,eco/share/repair.tcl,eco-route,$(B)/5_route.odb $(B)/5_route.spef,$(B)/5_eco.odb))

# the pick loop and the worst setup and hold of the start revision's final layout and of the change's, timed
# alike (eco/share/final_timing.tcl), into $(B)/logs/timing_start.log and timing_final.log
.PHONY: eco-timing
eco-timing: finish
	EGR_TIMED=$(START) EGR_TIMED_NAME=start $(PNR_SCRIPT) -log $(B)/logs/timing_start.log eco/share/final_timing.tcl > /dev/null
	EGR_TIMED=$(B) EGR_TIMED_NAME=final $(PNR_SCRIPT) -log $(B)/logs/timing_final.log eco/share/final_timing.tcl > /dev/null
	grep -h "^slow:\|^fast:\|^pick:" $(B)/logs/timing_start.log $(B)/logs/timing_final.log

# hold of scan_en to the hclk registers and clock gates in shift mode on the final layout, at both corners
.PHONY: shift-hold
shift-hold: finish
	EGR_TIMED=$(B) $(PNR_SCRIPT) -log $(B)/logs/shift_hold.log eco/ahb/shift_hold.tcl > /dev/null
	grep -h "^shift hold" $(B)/logs/shift_hold.log

# the patched netlist, with its scan chains held in functional mode, against the synthesized netlist of the
# changed RTL, which equiv-synth proves equal to that RTL
equiv-patch: patch
	$(call staged,equiv_patch,$(B)/eq_patch/equiv.out,$(B)/synth.v $(B)/5_patch.v $(EQUIV_JOB) tools/tools.mk scripts/drop_ports.py,$(MAKE) --no-print-directory equiv-netlists-run EQ_DIR=$(B)/eq_patch EQ_REF=$(B)/synth.v EQ_NET=$(B)/5_patch.v EQ_PORTS=scan_out EQ_CONSTANTS="$(EQUIV_SCAN_HOLD)")

# the final netlist against the synthesized netlist of the changed RTL, as sign-off's equiv check compares
# them, then the start revision's final netlist against the same, which must not be proved equal
.PHONY: equiv-final
equiv-final: finish
	$(MAKE) --no-print-directory equiv-netlists-run EQ_DIR=$(B)/eq_final EQ_REF=$(B)/synth.v EQ_NET=$(B)/6_final.v \
	  EQ_PORTS=scan_out EQ_CONSTANTS="$(EQUIV_SCAN_HOLD)"
	$(MAKE) --no-print-directory equiv-netlists-bad-run EQ_DIR=$(B)/eq_final_bad EQ_REF=$(B)/synth.v \
	  EQ_NET=$(START)/6_final.v EQ_PORTS=scan_out EQ_CONSTANTS="$(EQUIV_SCAN_HOLD)"

.PHONY: equiv-netlists-run equiv-netlists-bad-run
equiv-netlists-run:
	$(call EQUIVALENCE_NETLISTS,$(EQ_DIR),$(EQ_REF),$(EQ_NET),$(EQ_PORTS),$(EQ_CONSTANTS))
equiv-netlists-bad-run:
	$(call EQUIVALENCE_NETLISTS_BAD,$(EQ_DIR),$(EQ_REF),$(EQ_NET),$(EQ_PORTS),$(EQ_CONSTANTS))

# The change's bench cases pass on its RTL, and fail on the start revision's RTL with the same bench, which
# the start revision's patches and the change's bench patch alone give.
BEFORE = $(B)/src_before
.PHONY: change-cases
change-cases: src
	rm -rf $(BEFORE) && mkdir -p $(BEFORE) && cp -r rtl tb model $(BEFORE) \
	  $(foreach patch,$(BEFORE_PATCHES),&& patch -p1 -s --forward --no-backup-if-mismatch -d $(BEFORE) < $(patch))
	status=0; \
	python3 scripts/bench_cases.py $(CHANGE_CASES) --design $(DESIGN) --cells $(CELL_MODELS) --work $(B)/cases || status=1; \
	python3 scripts/bench_cases.py $(CHANGE_CASES) --design $(DESIGN) --cells $(CELL_MODELS) --work $(B)/cases_before \
	  --sources $(BEFORE) --expect-fail || status=1; \
	exit $$status
endif
$(eval $(call layout,finish,eco,$(B)/5_eco.odb,$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v $(B)/6_final.gds))

# equivalence with the RTL: the synthesized netlist, and the placed one with scan stitched
EQUIV_INPUTS = $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk scripts/drop_ports.py
equiv-synth: synth
	$(call staged,equiv_synth,$(B)/eq_synth/equiv.out,$(B)/synth.v $(EQUIV_INPUTS),$(MAKE) --no-print-directory equiv-run EQ_DIR=$(B)/eq_synth EQ_NET=$(B)/synth.v)

equiv: place
	$(call staged,equiv_place,$(B)/eq_place/equiv.out,$(B)/2_place.v $(EQUIV_INPUTS),$(MAKE) --no-print-directory equiv-run EQ_DIR=$(B)/eq_place EQ_NET=$(B)/2_place.v EQ_PORTS=scan_out EQ_CONSTANTS="$(EQUIV_SCAN_HOLD)")

.PHONY: equiv-run
equiv-run:
	$(call EQUIVALENCE,$(EQ_DIR),$(EQ_NET),$(EQ_PORTS),$(EQ_CONSTANTS))

# floorplan and scan targets on the placed design, or on the final one of a change made on a routed layout,
# and each check on its bad cases
ifndef START_REV
CHECK_STAGE = place
CHECK_DEF = $(B)/2_place.def
CHECK_NETLIST = $(B)/2_place.v
BUMPS = $(B)/bumps.toml
else
CHECK_STAGE = finish
CHECK_DEF = $(B)/6_final.def
CHECK_NETLIST = $(B)/6_final.v
# the bump map of the floorplan that every change keeps
BUMPS = $(if $(findstring pfc,$(REV)),build/egr_pfc,build/egr)/bumps.toml
endif

check-floorplan: $(CHECK_STAGE)
	python3 scripts/check_floorplan.py $(CHECK_DEF) flow/settings.tcl --netlist $(B)/synth.v $(FLOORPLAN_ARGS)
	cmp $(BUMPS) signoff/egr.bumps.toml
	sh tests/cases/check_floorplan_bad.sh $(CHECK_DEF)

check-stages: place
	$(PNR_SCRIPT) tests/cases/flow_checks_bad.tcl

# scan shift, reset and SLVT share on the placed design, and each check on its bad case
SIM_THREADS ?= 4
CELL_MODELS = $(ASAP7)/verilog/stdcell

check-scan: $(CHECK_STAGE)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --cells $(CELL_MODELS) --work $(DFT)/scan --write-chains $(DFT)/scan/chains.txt
	sh tests/cases/scan_shift_bad.sh $(CHECK_NETLIST) $(DFT)/scan/chains.txt $(CELL_MODELS) $(DFT)/scan_bad

check-reset: $(CHECK_STAGE)
	python3 scripts/reset_check.py --cells $(CELL_MODELS) --work $(DFT)/reset $(if $(DESIGN),--design $(DESIGN))
	python3 scripts/reset_check.py --cells $(CELL_MODELS) --work $(DFT)/reset_netlist --netlist $(CHECK_NETLIST)
	sh tests/cases/reset_check_bad.sh $(CELL_MODELS) $(DFT)/reset_bad

check-slvt: finish
	python3 scripts/slvt_share.py $(CHECK_DEF)
	$(if $(START_REV),,python3 scripts/slvt_share.py $(B)/6_final.def)
	python3 scripts/slvt_share.py $(CHECK_NETLIST)
	sh tests/cases/slvt_share_bad.sh $(CHECK_NETLIST) $(DFT)/slvt_bad

# clock insertion and skew over every register and macro clock pin, and the check on its bad case
check-clock: finish
	python3 scripts/clock_tree_check.py $(B)/6_final.v $(B)/6_final.spef
	sh tests/cases/clock_tree_check_bad.sh $(B)/6_final.v

# one simulation for the scripts above: file list, top, plusargs and log
.PHONY: sim-run
sim-run:
	$(call SIMULATE,$(SIM_LIST),$(SIM_TOP),$(SIM_ARGS)) > $(SIM_LOG) 2>&1

# layout picture of a stage, small enough for the README
PICTURE_STAGE ?= 2_place
picture:
	EGR_BUILD=$(B) EGR_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen openroad -exit -gui flow/picture.tcl

# small copies of the routed layout and the congestion map for the documents, in 64 colours
# (for a change on a routed layout, the cells that it added, resized and removed are ringed instead, and
# there is no global route of the whole design to draw)
doc-pictures:
	$(MAKE) --no-print-directory picture PICTURE_STAGE=6_final
ifeq ($(START_REV),)
	convert $(B)/6_final.png -colors 64 PNG8:doc/images/$(notdir $(B))_routed.png
	$(MAKE) --no-print-directory congestion-picture
	convert $(B)/4_groute_congestion.png -colors 64 PNG8:doc/images/$(notdir $(B))_groute_congestion.png
else
	python3 scripts/eco_cells.py $(START)/6_final.def $(B)/6_final.def --draw $(B)/eco_cells.mvg > $(B)/eco_cells.txt
	convert $(B)/6_final.png -fill none -strokewidth 2 -draw "$$(grep -v '^#' $(B)/eco_cells.mvg)" \
	  -colors 64 PNG8:doc/images/$(notdir $(B))_routed.png
endif

# congestion map of the global route, drawn from its guides
congestion-picture: groute
	$(PNR_SCRIPT) flow/groute_guides.tcl > $(B)/logs/groute_guides.log
	python3 scripts/congestion_map.py $(B)/4_groute.guide $(B)/4_groute.def $(B)/4_groute_congestion.ppm \
	  --lef $(ASAP7_LEF)/fakeregfile_128x64.lef --lef $(ASAP7_LEF)/fakeram7_256x32.lef --settings flow/settings.tcl --revision $(REV)
	convert $(B)/4_groute_congestion.ppm $(B)/4_groute_congestion.png

# the pfc layout against the base's routed layout, and the same for each change on both
revision-match: finish
	python3 scripts/revision_match.py $(MATCH_BASE)/6_final.def $(B)/6_final.def

bench: $(SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# the protocol models of the revision's sources
model: $(SOURCES)
	bash $(if $(SRC),$(SRC)/)model/murphi/run.sh

# sign-off and the project's own checks, all of them run whatever fails first
SIGNOFF_ARGS ?=
signoff: finish views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

# hand-off views of the finished layout in $(B)/views, for the modes and corners that sign-off judges;
# views-copy puts the text views beside the others of the revision in views/
VIEWS = $(B)/views
VIEWS_NAME = $(notdir $(B))
SIGNOFF_OUT = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
VIEWS_THREADS ?= $(EGR_THREADS)
VIEW_CORNERS = SS TT FF
VIEW_MODES = $(shell python3 scripts/signoff_modes.py $(SIGNOFF_CONFIG))
VIEW_SDC = $(shell python3 scripts/signoff_modes.py $(SIGNOFF_CONFIG) $(1))
VIEW_TEXT = egr.lef $(VIEW_CORNERS:%=egr_%.lib) $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=egr_$(mode)_%.sdc)) \
  egr_pin_order.tcl egr_pins.csv checksums.txt
VIEW_SCRIPT = EGR_VIEWS=$(VIEWS) $(PNR_SCRIPT) -log $(VIEWS)/work/$(1).log flow/views_$(2).tcl > /dev/null
VIEWS_INPUTS = $(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v $(B)/6_final.gds $(FLOW_VIEWS) $(FLOW_SHARED) \
  $(foreach mode,$(VIEW_MODES),$(call VIEW_SDC,$(mode))) $(SIGNOFF_CONFIG) scripts/resolve_sdc.py scripts/signoff_modes.py

views: finish
	$(call staged,views,$(VIEW_TEXT:%=$(VIEWS)/%),$(VIEWS_INPUTS),$(MAKE) --no-print-directory views-run EGR_THREADS=$(VIEWS_THREADS))

# The parasitics are extracted in OpenROAD as sign-off extracts them, so the views time as sign-off does; the
# router's own extraction reads 9 % more capacitance on this layout. Their date line is left empty, so that
# their checksums follow the layout alone. The clock arrivals that the port delays count from are timed in
# OpenROAD too, where sign-off's helper times them: the router's timer put the mean 0.07 ps off at SS, which
# chose another register and moved every port budget by 1.2 ps.
views-run:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	$(call VIEW_SCRIPT,layout,layout)
	EGR_BUILD=$(B) EGR_VIEWS=$(VIEWS) openroad -no_init -no_splash -threads $(EGR_THREADS) -exit flow/views_parasitics.tcl \
	  > $(VIEWS)/work/parasitics.log 2>&1 < /dev/null
	$(foreach corner,$(VIEW_CORNERS),sed '3s/^\*DATE .*/*DATE ""/' $(VIEWS)/work/egr.spef > $(VIEWS)/egr_$(corner).spef &&) true
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  EGR_VIEWS_MODE=$(mode) EGR_VIEWS_CORNER=$(corner) EGR_VIEWS_SDC=$(call VIEW_SDC,$(mode)) \
	    EGR_BUILD=$(B) EGR_VIEWS=$(VIEWS) EGR_THREADS=$(EGR_THREADS) openroad -no_init -no_splash -threads $(EGR_THREADS) \
	    -exit flow/views_arrival.tcl > $(VIEWS)/work/arrival_$(mode)_$(corner).log 2>&1 < /dev/null && \
	  python3 scripts/resolve_sdc.py $(call VIEW_SDC,$(mode)) $(VIEWS)/work/arrival_$(mode)_$(corner).txt \
	    $(VIEWS)/egr_$(mode)_$(corner).sdc --corner $(corner) \
	    --generator "make views, flow/views_arrival.tcl and scripts/resolve_sdc.py" &&)) true
	$(foreach corner,$(VIEW_CORNERS),python3 scripts/resolve_sdc.py $(call VIEW_SDC,func) \
	  $(VIEWS)/work/arrival_func_$(corner).txt $(VIEWS)/work/egr_func_model_$(corner).sdc --corner $(corner) \
	  --generator "make views, scripts/resolve_sdc.py" --no-driving-cell && \
	  EGR_VIEWS_CORNER=$(corner) $(call VIEW_SCRIPT,timing_$(corner),timing) &&) true
	{ echo "# make views, copy of flow/pin_order.tcl"; cat flow/pin_order.tcl; } > $(VIEWS)/egr_pin_order.tcl
	cp $(B)/6_final.gds $(VIEWS)/egr.gds
	cp $(B)/6_final.v $(VIEWS)/egr.v
	{ echo "# make views, SHA-256 of the views that are not kept in the repository"; \
	  cd $(VIEWS) && sha256sum egr.gds egr.v $(VIEW_CORNERS:%=egr_%.spef); } > $(VIEWS)/checksums.txt

views-copy: views
	mkdir -p views/$(VIEWS_NAME)
	cp $(VIEW_TEXT:%=$(VIEWS)/%) views/$(VIEWS_NAME)/

# the views against the routed layout, the whole netlist and what sign-off read and wrote, all of them run
# whatever fails first, and each on its bad cases
VIEWS_JOBS ?= 4
TECH_LEF = $(ASAP7_LEF)/asap7_tech_1x_201209.lef
.PHONY: views-check-lef views-check-liberty views-check-netlist views-check-sdc
views-check: views
	$(MAKE) --no-print-directory -k views-check-lef views-check-liberty views-check-netlist views-check-sdc

views-check-lef:
	python3 scripts/check_views_lef.py $(VIEWS)/egr.lef $(B)/6_final.def --tech-lef $(TECH_LEF) --pins $(VIEWS)/egr_pins.csv
	sh tests/cases/views_lef_bad.sh $(VIEWS)/egr.lef $(B)/6_final.def $(TECH_LEF)

views-check-liberty:
	python3 scripts/check_views_liberty.py --views $(VIEWS) --netlist $(VIEWS)/egr.v --corners "$(VIEW_CORNERS)" \
	  --sdc '$(VIEWS)/work/egr_func_model_{corner}.sdc' --jobs $(VIEWS_JOBS)
	sh tests/cases/views_liberty_bad.sh $(VIEWS)

views-check-netlist:
	python3 scripts/check_views_netlist.py --views $(VIEWS) --build $(B) --signoff $(SIGNOFF_OUT) --corners "$(VIEW_CORNERS)"
	sh tests/cases/views_netlist_bad.sh $(VIEWS) $(B) $(SIGNOFF_OUT)

views-check-sdc:
	python3 scripts/check_views_sdc.py --views $(VIEWS) --netlist $(VIEWS)/egr.v --corners "$(VIEW_CORNERS)" \
	  --modes "$(foreach mode,$(VIEW_MODES),$(mode)=$(call VIEW_SDC,$(mode)))" \
	  --signoff $(SIGNOFF_OUT) --layout $(B)/6_final.def --jobs $(VIEWS_JOBS)
	sh tests/cases/views_sdc_bad.sh $(VIEWS) $(call VIEW_SDC,func) $(SIGNOFF_OUT) $(B)/6_final.def

clean:
	rm -rf $(B)
