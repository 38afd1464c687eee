SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := place-pfc_part

BUILD        := build
SIGNOFF_DIR  := build/signoff
ECO          := build/eco

# SPEED GRADES
# Release 1.2's 1.125 GHz grade runs the rules below with GRADE=fast: both
# levels are built in build/fast from release 1.1's patched sources, with the
# grade's constraints in constraints/LEVEL_fast and its settings in
# flow/fast/, which the layout sessions read after each level's own. Nothing
# that release 1.0 or 1.1 reads changes with the grade. fast-TARGET runs
# TARGET for the grade.
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
BUILD             := build/$(GRADE)
SETTINGS_OVERRIDE := flow/$(GRADE)/settings.tcl
GRADE_SETTINGS    := $(wildcard flow/$(GRADE)/*.tcl flow/$(GRADE)/*/*.tcl flow/$(GRADE)/*.pins) \
                     flow/floorplan.tcl flow/scan_swap.tcl
export SETTINGS_OVERRIDE
# The grade's top puts its pins where release 1.1 has them, and makes its
# port register regions after the scan swap. A product's own stage script
# stands in flow/GRADE/LEVEL/.
STAGE_SCRIPT_pfc_top_floorplan := $(wildcard flow/$(GRADE)/pfc_top/floorplan.tcl)
STAGE_SCRIPT_pfc_top_scan_swap := $(wildcard flow/$(GRADE)/pfc_top/scan_swap.tcl)
endif
SIGNOFF_pfc_part := pfc_part$(GRADE_SUFFIX)
SIGNOFF_pfc_top  := pfc_top$(GRADE_SUFFIX)

# THE RECTANGULAR DERIVATIVE
# GRADE=rect builds release 1.3's derivative: a top of its own in build/rect
# around release 1.1's partition as built in build/pfc_part. No rule of the
# derivative places, routes or writes the partition, so its folder is
# PART_BUILD, and the derivative has no partition layout rules.
PART_BUILD  := $(BUILD)
PART_SUFFIX := $(GRADE_SUFFIX)
PNR_LEVELS  := pfc_part
ifeq ($(GRADE),rect)
GRADE_SETTINGS   += tools/joined_inputs.tcl
PART_BUILD       := build
PART_SUFFIX      :=
PNR_LEVELS       :=
SIGNOFF_pfc_part := pfc_part
endif

fast-%: FORCE
	@$(MAKE) --no-print-directory GRADE=fast $*
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

space := $(subst ,, )
comma := ,

# DESIGN
LEVELS     := pfc_part pfc_top

RTL_pfc_part := rtl/common/pfc_pkg.sv \
                $(filter-out rtl/common/pfc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/mem/*.sv)) \
                $(sort $(wildcard rtl/part/*.sv))
RTL_pfc_top  := $(RTL_pfc_part) $(sort $(wildcard rtl/ctrl/*.sv)) $(sort $(wildcard rtl/top/*.sv))
RTL_BASE_pfc_top := $(RTL_pfc_top)
ifneq ($(GRADE),)
RTL_pfc_part := $(addprefix $(ECO)/src/,$(RTL_pfc_part))
RTL_pfc_top  := $(addprefix $(ECO)/src/,$(RTL_pfc_top))
endif

BLACKBOXES_pfc_part :=
BLACKBOXES_pfc_top  := pfc_part

CLOCKS_pfc_part := clk
CLOCKS_pfc_top  := clk ring_clk

# Each level's constraints, and the grade's beside them, which source the
# level's own where the grade changes nothing.
SDC_DIR_pfc_part := constraints/pfc_part$(PART_SUFFIX)
SDC_DIR_pfc_top  := constraints/pfc_top$(GRADE_SUFFIX)
SDC_pfc_part ?= $(SDC_DIR_pfc_part)/flow.sdc
SDC_pfc_top  ?= $(SDC_DIR_pfc_top)/flow.sdc
grade_sdcs    = $(wildcard constraints/$(1)/*.sdc $(if $(GRADE),$(SDC_DIR_$(1))/*.sdc))

# The derivative's sign-off modes and views read release 1.1's top
# constraints, and its flow reads its own SDC, which takes the grade's port
# view.
ifeq ($(GRADE),rect)
SDC_DIR_pfc_top := constraints/pfc_top
SDC_pfc_top     := constraints/pfc_top_rect/flow.sdc
grade_sdcs       = $(wildcard constraints/$(1)/*.sdc constraints/$(1)_rect/*.sdc constraints/pfc_part_fast/port_view.sdc)
endif

# The own checks of the routed top read it from TOP_BUILD, which the ECO's
# checks point at the patched top. The layout stages never use it.
TOP_BUILD   ?= $(BUILD)/pfc_top
TOP_SIGNOFF ?= $(SIGNOFF_pfc_top)
# The checks' layout sessions read CHECK_SETTINGS in place of the grade's
# settings, for a top that stands outside its grade's folder. The stages
# keep the grade's, which their stamps hash.
CHECK_SETTINGS ?= $(SETTINGS_OVERRIDE)
level_dir    = $(if $(filter pfc_top,$(1)),$(TOP_BUILD),$(PART_BUILD)/$(1))

SCAN_ENABLE_PORT := scan_en
SCAN_OUT_PORT    := scan_out

# LIBRARIES
# Synthesis maps to RVT and LVT at the slow corner. Flops without a scan
# twin, asynchronous flops and latches are barred, so that every flop maps to
# a DFFHQN that the scan step can swap.
MACROS     := fakeram_256x128 fakeregfile_32x46 fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LIBS   = $(foreach vt,$(1),$(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
SYNTH_LIBS := $(call CELL_LIBS,RVT LVT)
EQUIV_LIBS := $(call CELL_LIBS,RVT LVT SLVT)
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not their dates. Each
# stamp is rewritten only when the hash differs, and a stage depends on its
# stamp alone. The temporary file carries the shell's process number, since
# CI steps that share a stage hash it at the same time. An input that cannot
# be read stops the stamp, which would otherwise leave it out of the hash.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; { sha256sum $(1) && echo '$(2)'; } | sha256sum > $$new \
	  || { rm -f $$new; echo "$@: an input cannot be read"; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$(RTL_$(1)) $(call grade_sdcs,$(1)) $(SDC_$(1)) tools/synth.tcl tools/tools.mk,\
	  $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE) $(BLACKBOXES_$(1)) $(SYNTH_THREADS) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/synth/stages
	@LEVEL=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
	  RTL_FILES="$(RTL_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/synth.log; rm -f $$@; exit 1; }
	@$(call synth_summary,$(BUILD)/$(1)/synth/synth.log)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# The grade synthesizes the patched sources.
ifneq ($(GRADE),)
$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/inputs.sha): $(ECO)/design.json
endif

# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own. A
# level can run its own script for a stage, named in STAGE_SCRIPT_LEVEL_STAGE.
stage_script = $(or $(STAGE_SCRIPT_$(1)_$(2)),flow/$(2).tcl)
PNR_STAGES := constraints floorplan pdn scan_swap place_global scan_stitch place_detail
FLOW_COMMON := flow/load.tcl flow/scan.tcl

define pnr_stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) FORCE
	$$(call stamp,$(3) $(call stage_script,$(1),$(2)) $(FLOW_COMMON) $(wildcard flow/$(1)/*.tcl) $(BLOCK_VIEWS_$(1)) \
	  $(call grade_sdcs,$(1)) $(SDC_$(1)) $(SETTINGS_OVERRIDE) $(GRADE_SETTINGS) tools/tools.mk $(PNR_HOOKS),\
	  $(PNR_THREADS) $(TOOL_VERSIONS))

$(BUILD)/$(1)/$(2)/$(4): $(BUILD)/$(1)/$(2)/inputs.sha
	@echo "$(2): $(1)"
	@mkdir -p $(BUILD)/$(1)/$(2)
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(SDC_$(1)) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  $$(call $(if $(filter constraints,$(2)),pnr_strict,pnr_run),$(call stage_script,$(1),$(2))) \
	  > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; rm -f $$@; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/$(2)/runtime
	@touch $$@
endef

define pnr_rules
$(call pnr_stage,$(1),constraints,$(BUILD)/$(1)/synth/$(1).v,checked)
$(call pnr_stage,$(1),floorplan,$(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/constraints/checked,$(1).odb)
$(call pnr_stage,$(1),pdn,$(BUILD)/$(1)/floorplan/$(1).odb,$(1).odb)
$(call pnr_stage,$(1),scan_swap,$(BUILD)/$(1)/pdn/$(1).odb,$(1).odb)
$(call pnr_stage,$(1),place_global,$(BUILD)/$(1)/scan_swap/$(1).odb,$(1).odb)
$(call pnr_stage,$(1),scan_stitch,$(BUILD)/$(1)/place_global/$(1).odb,$(1).odb)
$(call pnr_stage,$(1),place_detail,$(BUILD)/$(1)/scan_stitch/$(1).odb,$(1).odb)

place-$(1): $(BUILD)/$(1)/place_detail/$(1).odb
	@cat $(BUILD)/$(1)/*/runtime 2>/dev/null | sort -k1,1 || true
	@echo "worst setup slack after global placement:" && cat $(BUILD)/$(1)/place_global/slack.rpt
	@echo "worst setup slack after detailed placement:" && cat $(BUILD)/$(1)/place_detail/slack.rpt

floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).odb
.PHONY: place-$(1) floorplan-$(1)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_rules,$(level))))

# CHECKS OF THE FLOORPLAN AND SCAN TARGETS
# check-LEVEL reads the placed database and check-final-LEVEL the routed one.
# CHECK_FINAL_STAGE points the final check at a copy kept under another
# stage name, such as a database broken on purpose.
CHECK_FINAL_STAGE ?= finish

define check_run
	@mkdir -p $(call level_dir,$(1))/check
	@rm -f $(call level_dir,$(1))/check/$(2).rpt
	@LEVEL=$(1) BUILD_DIR=$(call level_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_STAGE=$(2) CHECK_ROUTED=$(3) \
	  SETTINGS_OVERRIDE=$(CHECK_SETTINGS) $(call pnr_run,flow/check/floorplan.tcl) > $(call level_dir,$(1))/check/$(2).log 2>&1; \
	  status=$$?; cat $(call level_dir,$(1))/check/$(2).rpt 2>/dev/null; \
	  test $$status -eq 0 || { tail -5 $(call level_dir,$(1))/check/$(2).log; exit 1; }
endef

define check_rules
check-$(1): $(BUILD)/$(1)/place_detail/$(1).odb
	$$(call check_run,$(1),place_detail,0)

check-final-$(1): $(call level_dir,$(1))/finish/$(1).odb
	$$(call check_run,$(1),$$(CHECK_FINAL_STAGE),1)
.PHONY: check-$(1) check-final-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# PICTURES
# The layout tool draws nothing, so the placed DEF goes to OpenROAD's viewer.
# The picture scripts read the layout settings but are no input of any stage,
# so a change to them redraws without rebuilding.
define picture_rules
picture-$(1): $(BUILD)/$(1)/place_detail/$(1).odb
	@QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -10 $(BUILD)/$(1)/place/picture.log; exit 1; }
	@ls $(BUILD)/$(1)/place/*.png
.PHONY: picture-$(1)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call picture_rules,$(level))))

# EQUIVALENCE
define equiv_rules
equiv-$(1): $(BUILD)/$(1)/place_detail/$(1).odb
	@echo "equivalence: $(1) placed netlist against the RTL"
	@$$(call equiv_run,$(BUILD)/$(1)/equiv,$(1),$(BUILD)/$(1)/place/$(1)_equiv.v)
.PHONY: equiv-$(1)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call equiv_rules,$(level))))

# CLOCK TREE AND ROUTING
# These stages repair and report at the slow and the fast corner together,
# but for the ECO stage, which repairs setup at the slow corner alone.
# The finish stage also writes the hand-off DEF, netlist and parasitics into
# final/.
define route_rules
$(call pnr_stage,$(1),cts,$(BUILD)/$(1)/place_detail/$(1).odb flow/corners.tcl,$(1).odb)
$(call pnr_stage,$(1),global_route,$(BUILD)/$(1)/cts/$(1).odb flow/corners.tcl,$(1).odb)
$(call pnr_stage,$(1),detailed_route,$(BUILD)/$(1)/global_route/$(1).odb flow/corners.tcl,$(1).odb)
$(call pnr_stage,$(1),eco,$(BUILD)/$(1)/detailed_route/$(1).odb,$(1).odb)
$(call pnr_stage,$(1),finish,$(BUILD)/$(1)/eco/$(1).odb flow/corners.tcl,$(1).odb)

route-$(1): $(BUILD)/$(1)/finish/$(1).odb
	@cat $(BUILD)/$(1)/{cts,global_route,detailed_route,eco,finish}/runtime
	@echo "slack after routing, extracted:" && cat $(BUILD)/$(1)/finish/slack.rpt
.PHONY: route-$(1)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call route_rules,$(level))))

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, with that
# corner's libraries alone loaded, from the SDC without port drivers. The
# slow corner's session also writes the abstract.
VIEW_CORNERS := SS TT FF

define view_rules
$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/finish/$(1).odb FORCE
	$$(call stamp,$(BUILD)/$(1)/finish/$(1).odb flow/views.tcl $(FLOW_COMMON) $(wildcard flow/$(1)/*.tcl) \
	  $(call grade_sdcs,$(1)) $(GRADE_SETTINGS) tools/tools.mk $(PNR_HOOKS),$(VIEW_CORNERS) $(PNR_THREADS) $(TOOL_VERSIONS))

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
  $(BUILD)/$(1)/views/inputs.sha
	@echo "views: $(1)"
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$$$corner \
	    SDC_FILE=$(SDC_DIR_$(1))/views.sdc $$(call pnr_run,flow/views.tcl) \
	    > $(BUILD)/$(1)/views/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/views/views_$$$$corner.log; rm -f $$@; exit 1; }; \
	done

views-$(1): $(BUILD)/$(1)/views/$(1).lef
	@ls $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
.PHONY: views-$(1)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call view_rules,$(level))))

# GDS
# KLayout merges the routed DEF with the kit's cell layouts. The fake
# memories ship no layout and stay empty cells of their own name, which
# sign-off reads as black boxes.
GDS_VTS   := R L SL
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds_rules
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/finish/$(1).odb flow/gds.py
	@echo "gds: $(1)"
	@klayout -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final/$(1).def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd allow_empty='fake.*' -rd out_file=$$@ \
	  > $(BUILD)/$(1)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(BUILD)/$(1)/final/gds.log

gds-$(1): $(BUILD)/$(1)/final/$(1).gds
.PHONY: gds-$(1)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call gds_rules,$(level))))

# The routed partition's picture in doc/, drawn by the placement picture
# script from a folder whose placed DEF is the final one.
doc/pfc_part$(GRADE_SUFFIX)_routed.png: $(BUILD)/pfc_part/finish/pfc_part.odb flow/picture.tcl
	@mkdir -p $(BUILD)/pfc_part/routed/place
	@ln -sfn $(abspath $(BUILD)/pfc_part/final/pfc_part.def) $(BUILD)/pfc_part/routed/place/pfc_part.def
	@QT_QPA_PLATFORM=offscreen LEVEL=pfc_part BUILD_DIR=$(BUILD)/pfc_part/routed PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(BUILD)/pfc_part/routed/picture.log 2>&1 \
	  || { tail -10 $(BUILD)/pfc_part/routed/picture.log; exit 1; }
	@convert $(BUILD)/pfc_part/routed/place/pfc_part.png -resize 60% -colors 16 $@

picture-routed-pfc_part: doc/pfc_part$(GRADE_SUFFIX)_routed.png
.PHONY: picture-routed-pfc_part

# SCAN SHIFT SIMULATION
# The routed netlist runs on cell models that Yosys builds from the slow
# Liberty files, with the project's own clock gate and memory models, and the
# routed netlists of the blocks it places (SCAN_BLOCKS_LEVEL). Each chain must
# return its pattern after exactly the length in the stitch report, or in the
# file that SCAN_CHAINS_LEVEL names instead. The models cover every threshold
# voltage that the layout may use, since the grade's repair takes SLVT cells.
SCAN_LIBS := $(EQUIV_LIBS)
define scan_rules
SCAN_CHAINS_$(1) ?= $(BUILD)/$(1)/scan_stitch/chains.rpt
SCAN_DIR_$(1)    := $(call level_dir,$(1))

$$(SCAN_DIR_$(1))/scan/cells.sha: FORCE
	$$(call stamp,$(SCAN_LIBS),)

$$(SCAN_DIR_$(1))/scan/cells.v: $$(SCAN_DIR_$(1))/scan/cells.sha
	@mkdir -p $$(@D)
	@yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_LIBS); write_verilog -noattr $$@"

scan-$(1): $$(SCAN_DIR_$(1))/finish/$(1).odb $$(SCAN_DIR_$(1))/scan/cells.v $(SCAN_BLOCKS_$(1))
	@printf '%s\n' $$(SCAN_DIR_$(1))/scan/cells.v tests/scan/ICGx1_ASAP7_75t_R.v \
	  $(foreach macro,$(MACROS),models/$(macro).sv) $(SCAN_BLOCKS_$(1)) $$(SCAN_DIR_$(1))/final/$(1).v \
	  tests/scan/$(1)_scan_tb.sv > $$(SCAN_DIR_$(1))/scan/files.f
	@$$(call sim_run,$$(SCAN_DIR_$(1))/scan/files.f,$(1)_scan_tb,+chains=$$(SCAN_CHAINS_$(1))) \
	  > $$(SCAN_DIR_$(1))/scan/scan.log 2>&1 \
	  || { grep -E -A1 "ERROR|FATAL|rror" $$(SCAN_DIR_$(1))/scan/scan.log | head -20; exit 1; }
	@grep "^chain" $$(SCAN_DIR_$(1))/scan/scan.log
.PHONY: scan-$(1)
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call scan_rules,$(level))))

# TOP LEVEL LAYOUT
# The top places the partition as a hardened block, from its hand-off views.
BLOCK_VIEWS_pfc_top := $(PART_BUILD)/pfc_part/views/pfc_part.lef \
                       $(foreach corner,$(VIEW_CORNERS),$(PART_BUILD)/pfc_part/views/pfc_part_$(corner).lib)

$(BUILD)/pfc_top/constraints/inputs.sha: $(BLOCK_VIEWS_pfc_top)
$(eval $(call pnr_rules,pfc_top))

# The top's tree takes the memory clock pins off before it is built and
# hangs them on register leaves after, so the top has a clock tree script of
# its own.
STAGE_SCRIPT_pfc_top_cts := flow/pfc_top/cts.tcl
$(eval $(call route_rules,pfc_top))

# The top's chains 0 to 15 run through the partitions, four to an instance in
# the order u_part0 to u_part3, so their lengths come from the stitch report
# of the partition in the folder $(1).
SCAN_BLOCKS_pfc_top := $(PART_BUILD)/pfc_part/final/pfc_part.v
SCAN_CHAINS_pfc_top := $(TOP_BUILD)/scan/chains.rpt
partition_chains     = chains=$$(grep -c "^chain" $(1)/pfc_part/scan_stitch/chains.rpt); \
  for instance in 0 1 2 3; do \
    awk -v first=$$(( instance * chains )) '/^chain/ { print "chain", first + $$2, $$3, "flops" }' \
      $(1)/pfc_part/scan_stitch/chains.rpt; \
  done

$(BUILD)/pfc_top/scan/chains.rpt: $(PART_BUILD)/pfc_part/scan_stitch/pfc_part.odb $(BUILD)/pfc_top/scan_stitch/pfc_top.odb
	@mkdir -p $(@D)
	@$(call partition_chains,$(PART_BUILD)) > $@
	@grep "^chain" $(BUILD)/pfc_top/scan_stitch/chains.rpt >> $@

$(eval $(call scan_rules,pfc_top))
scan-pfc_top: $(SCAN_CHAINS_pfc_top)

# From the clock tree on, the repair must not buffer the nets around the
# partitions against crosstalk, which the layout tool does by default.
$(foreach stage,cts global_route detailed_route finish,$(BUILD)/pfc_top/$(stage)/pfc_top.odb): \
  private pnr_run = $(pnr_blocks_run)

# The partition's GDS is merged in, with the kit cells and memories. Where a
# LEF states no ORIGIN, KLayout's DEF reader places a mirrored block by its
# corner, which put u_part0 (FS) a block height too low. The stream reads a
# copy of the abstract that states it.
$(BUILD)/pfc_top/final/pfc_part_stream.lef: $(PART_BUILD)/pfc_part/views/pfc_part.lef
	@mkdir -p $(@D)
	@awk '{ print } /^MACRO / { print "  ORIGIN 0 0 ;" }' $< > $@

$(BUILD)/pfc_top/final/pfc_top.gds: $(BUILD)/pfc_top/finish/pfc_top.odb $(PART_BUILD)/pfc_part/final/pfc_part.gds \
  $(BUILD)/pfc_top/final/pfc_part_stream.lef flow/gds.py
	@echo "gds: pfc_top"
	@klayout -zz -r flow/gds.py -rd design=pfc_top -rd def_file=$(BUILD)/pfc_top/final/pfc_top.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS) $(BUILD)/pfc_top/final/pfc_part_stream.lef" \
	  -rd gds_files="$(GDS_CELLS)" -rd block_gds_files=$(PART_BUILD)/pfc_part/final/pfc_part.gds \
	  -rd allow_empty='fake.*' -rd out_file=$@ > $(BUILD)/pfc_top/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/pfc_top/final/gds.log; rm -f $@; exit 1; }
	@tail -1 $(BUILD)/pfc_top/final/gds.log

gds-pfc_top: $(BUILD)/pfc_top/final/pfc_top.gds

# Static drop on the placed grid, fed from the bumps.
drop-pfc_top: $(BUILD)/pfc_top/place_detail/pfc_top.odb
	@mkdir -p $(BUILD)/pfc_top/drop
	@LEVEL=pfc_top BUILD_DIR=$(BUILD)/pfc_top PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_pfc_top) \
	  $(call pnr_run,flow/pfc_top/drop.tcl) > $(BUILD)/pfc_top/drop/drop.log 2>&1 \
	  || { tail -20 $(BUILD)/pfc_top/drop/drop.log; exit 1; }
	@cat $(BUILD)/pfc_top/drop/drop.rpt

# The picture of the placed top in doc/, cut to a few grey levels to stay
# small, with the congestion map beside the full-size one in the build.
doc/pfc_top$(GRADE_SUFFIX)_placed.png: $(BUILD)/pfc_top/place_detail/pfc_top.odb flow/picture_top.tcl
	@QT_QPA_PLATFORM=offscreen LEVEL=pfc_top BUILD_DIR=$(BUILD)/pfc_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE=$(BUILD)/pfc_top/place/pfc_top.png CONGESTION=$(BUILD)/pfc_top/place/pfc_top_congestion.png \
	  openroad -no_splash -gui -exit flow/picture_top.tcl > $(BUILD)/pfc_top/place/picture.log 2>&1 \
	  || { tail -10 $(BUILD)/pfc_top/place/picture.log; exit 1; }
	@convert $(BUILD)/pfc_top/place/pfc_top.png -resize 60% -colors 8 $@

picture-pfc_top: doc/pfc_top$(GRADE_SUFFIX)_placed.png

# The routed top in doc/, with the top's signal layers and without supplies.
doc/pfc_top$(GRADE_SUFFIX)_routed.png: $(BUILD)/pfc_top/finish/pfc_top.odb flow/picture_top.tcl
	@mkdir -p $(BUILD)/pfc_top/routed
	@QT_QPA_PLATFORM=offscreen LEVEL=pfc_top BUILD_DIR=$(BUILD)/pfc_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF_FILE=$(BUILD)/pfc_top/final/pfc_top.def ROUTED=1 IMAGE=$(BUILD)/pfc_top/routed/pfc_top.png \
	  openroad -no_splash -gui -exit flow/picture_top.tcl > $(BUILD)/pfc_top/routed/picture.log 2>&1 \
	  || { tail -10 $(BUILD)/pfc_top/routed/picture.log; exit 1; }
	@convert $(BUILD)/pfc_top/routed/pfc_top.png -resize 60% -colors 16 $@

picture-routed-pfc_top: doc/pfc_top$(GRADE_SUFFIX)_routed.png

early-place-pfc_top: $(BUILD)/pfc_top/place_detail/pfc_top.odb
	signoff run signoff/pfc_top.toml --early $(BUILD)/pfc_top/place/pfc_top.def

.PHONY: drop-pfc_top picture-pfc_top picture-routed-pfc_top early-place-pfc_top gds-pfc_top

# ACROSS BOTH LEVELS
# Flat timing reads both levels' routed netlists and parasitics, one session
# for each mode and corner, and fails on any negative slack. The port budgets
# compare the partition's SDC, timed on the partition alone, with each
# instance in the routed top.
FLAT_MODES   := func mbist shift
FLAT_CORNERS := SS FF
# Each product's checks write to a folder of its own: release 1.0's under
# build, the patched top's under build/eco, the grade's under build/fast and
# the derivative's under build/rect. The read-path check is the exception, as
# it writes each level's report beside that level's layout.
FLAT_INPUTS  := $(TOP_BUILD)/finish/pfc_top.odb $(PART_BUILD)/pfc_part/finish/pfc_part.odb
CHECKS       := $(if $(filter $(BUILD)/pfc_top,$(TOP_BUILD)),$(BUILD),$(TOP_BUILD))
flat_env      = BUILD_DIR=$(PART_BUILD) TOP_BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_OUT=$(CHECKS)/flat \
                SDC_DIR_pfc_part=$(SDC_DIR_pfc_part) SDC_DIR_pfc_top=$(SDC_DIR_pfc_top)

flat: $(FLAT_INPUTS)
	@rm -rf $(CHECKS)/flat && mkdir -p $(CHECKS)/flat
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(call pnr_run,signoff/flat/flat_timing.tcl) \
	    > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS)/flat/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@tclsh signoff/flat/summary.tcl $(CHECKS)/flat $(SIGNOFF_DIR) $(TOP_SIGNOFF) $(SIGNOFF_pfc_part)

budgets: $(FLAT_INPUTS)
	@rm -rf $(CHECKS)/budgets && mkdir -p $(CHECKS)/budgets
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(flat_env) FLAT_OUT=$(CHECKS)/budgets FLAT_CORNER=$$corner FLAT_DESIGN=pfc_part \
	    $(call pnr_run,signoff/flat/budgets.tcl) > $(CHECKS)/budgets/pfc_part_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS)/budgets/pfc_part_$$corner.log; exit 1; }; \
	  $(flat_env) FLAT_OUT=$(CHECKS)/budgets FLAT_CORNER=$$corner \
	    $(call pnr_run,signoff/flat/budgets.tcl) > $(CHECKS)/budgets/pfc_top_$$corner.log 2>&1 || status=1; \
	  grep -E "^(every|[0-9]+ port)" $(CHECKS)/budgets/pfc_top_$$corner.log \
	    || { tail -5 $(CHECKS)/budgets/pfc_top_$$corner.log; status=1; }; \
	  awk 'NR > 1 && $$NF < 0' $(CHECKS)/budgets/budgets_$$corner.rpt; \
	done; exit $$status

.PHONY: flat budgets

# The worst setup path at SS and hold path at FF of each class of path, with
# the sign-off mode SDCs, one session for each level, mode and corner. The
# partition's classes are read on the partition alone, the top's flat.
# CLASS_EXTRA adds classes from a file and CLASS_SDC replaces every mode's SDC.
CLASS_SESSIONS := $(foreach corner,SS FF,$(foreach mode,func mbist,pfc_part:$(mode):$(corner)) \
                    $(foreach mode,func mbist shift,pfc_top:$(mode):$(corner)))
CLASS_EXTRA ?=
CLASS_SDC   ?=

path-classes: $(FLAT_INPUTS)
	@rm -rf $(CHECKS)/path_classes && mkdir -p $(CHECKS)/path_classes
	@for session in $(CLASS_SESSIONS); do \
	  IFS=: read design mode corner <<< "$$session"; \
	  $(flat_env) FLAT_OUT=$(CHECKS)/path_classes FLAT_DESIGN=$$design FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    CLASS_EXTRA=$(CLASS_EXTRA) CLASS_SDC=$(CLASS_SDC) \
	    $(call pnr_run,signoff/flat/path_classes.tcl) > $(CHECKS)/path_classes/$${design}_$${mode}_$$corner.log 2>&1 \
	    || { grep -h "^FAIL" $(CHECKS)/path_classes/$${design}_$${mode}_$$corner.log; \
	         tail -3 $(CHECKS)/path_classes/$${design}_$${mode}_$$corner.log; }; \
	done; \
	tclsh signoff/flat/class_summary.tcl $(CHECKS)/path_classes $(subst :,_,$(CLASS_SESSIONS))

.PHONY: path-classes

# PORT PATHS AGAINST SIGN-OFF
# The ten worst port paths of a routed level at each corner, setup and hold,
# as the finish stage times them, beside the slack that the level's sign-off
# run gives the same path in its worst mode. The check fails on a gap over
# 5 ps, on a path that the sign-off reports lack and on a sign-off run of
# another layout. PORT_PATHS_SIGNOFF can name another copy of the run.
signoff_name = $(if $(filter pfc_top,$(1)),$(TOP_SIGNOFF),$(SIGNOFF_$(1)))

define port_path_rules
port-paths-$(1): $(call level_dir,$(1))/finish/$(1).odb
	@rm -rf $(call level_dir,$(1))/port_paths && mkdir -p $(call level_dir,$(1))/port_paths
	@LEVEL=$(1) BUILD_DIR=$(call level_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_$(1)) \
	  SETTINGS_OVERRIDE=$(CHECK_SETTINGS) SIGNOFF_RUN=$$(or $$(PORT_PATHS_SIGNOFF),$(SIGNOFF_DIR)/$(call signoff_name,$(1))) \
	  PORT_PATHS_OUT=$(call level_dir,$(1))/port_paths $$(call pnr_run,flow/check/port_paths.tcl) \
	  > $(call level_dir,$(1))/port_paths/port_paths.log 2>&1; \
	  status=$$$$?; cat $(call level_dir,$(1))/port_paths/port_paths.rpt 2>/dev/null; \
	  test $$$$status -eq 0 || { tail -5 $(call level_dir,$(1))/port_paths/port_paths.log; exit 1; }
.PHONY: port-paths-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call port_path_rules,$(level))))

# MBIST mode must time the core clock without exceptions. Each level's mbist
# SDC is read, the partition's on its own netlist and the top's on the flat
# one, and every exception that the timer then holds is listed and judged.
MBIST_SDC_pfc_part ?= $(SDC_DIR_pfc_part)/mbist.sdc
MBIST_SDC_pfc_top  ?= $(SDC_DIR_pfc_top)/mbist.sdc

define mbist_check
$(flat_env) FLAT_OUT=$(CHECKS)/mbist_exceptions FLAT_CORNER=SS FLAT_DESIGN=$(1) MBIST_SDC=$(MBIST_SDC_$(1)) \
  $(call pnr_run,signoff/flat/mbist_exceptions.tcl) > $(CHECKS)/mbist_exceptions/$(1).log 2>&1; \
  code=$$?; grep -E "^([0-9#]|none|FAIL|mbist)" $(CHECKS)/mbist_exceptions/$(1).log; \
  if [ $$code -ne 0 ]; then grep -q "^mbist exceptions FAIL" $(CHECKS)/mbist_exceptions/$(1).log \
    || tail -5 $(CHECKS)/mbist_exceptions/$(1).log; status=1; fi
endef

mbist-exceptions: $(FLAT_INPUTS)
	@rm -rf $(CHECKS)/mbist_exceptions && mkdir -p $(CHECKS)/mbist_exceptions
	@status=0; \
	$(call mbist_check,pfc_part); \
	$(call mbist_check,pfc_top); \
	exit $$status

.PHONY: mbist-exceptions

# Insertion delay and skew of clk over every register and memory clock pin of
# both levels, flat, one session a corner. Both corners must be measured.
CLOCK_TREE_SDC     ?= $(SDC_DIR_pfc_top)/func.sdc
CLOCK_TREE_CORNERS := SS FF

clock-tree: $(FLAT_INPUTS)
	@rm -rf $(CHECKS)/clock_tree && mkdir -p $(CHECKS)/clock_tree
	@status=0; for corner in $(CLOCK_TREE_CORNERS); do \
	  $(flat_env) FLAT_OUT=$(CHECKS)/clock_tree FLAT_CORNER=$$corner CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
	    $(call pnr_run,signoff/flat/clock_tree.tcl) > $(CHECKS)/clock_tree/$$corner.log 2>&1 || status=1; \
	  grep -E "^(corner|$$corner |FAIL|clock tree)" $(CHECKS)/clock_tree/$$corner.log \
	    || tail -5 $(CHECKS)/clock_tree/$$corner.log; \
	done; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  grep -qE "^clock tree (at $$corner measured|FAIL at $$corner)" $(CHECKS)/clock_tree/$$corner.log \
	    || { echo "clock tree FAIL: $$corner not measured"; status=1; }; \
	done; \
	exit $$status

.PHONY: clock-tree

# What the ring crossings, the reset pins and the ready inputs are made of:
# the worst path of each, setup at SS and hold at FF, and its delay in delay
# cells, flat in func and shift.
composition: $(FLAT_INPUTS)
	@rm -rf $(CHECKS)/composition && mkdir -p $(CHECKS)/composition
	@for mode in func shift; do for corner in $(FLAT_CORNERS); do \
	  $(flat_env) FLAT_OUT=$(CHECKS)/composition FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(call pnr_run,signoff/flat/composition.tcl) > $(CHECKS)/composition/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS)/composition/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner"; cat $(CHECKS)/composition/$${mode}_$$corner.rpt; \
	done; done

.PHONY: composition

# Every memory's read data must land on flip-flop D pins alone, at each level.
# $(1) is the level, $(2) its folder, and $(3) any other settings of the run.
define readpath_run
	LEVEL=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS_OVERRIDE=$(CHECK_SETTINGS) $(3) \
	  $(call pnr_run,signoff/readpath.tcl) > $(2)/readpath.log 2>&1; \
	status=$$?; cat $(2)/readpath.rpt 2>/dev/null | grep -v "drives nothing"; \
	test $$status -eq 0 || { tail -3 $(2)/readpath.log; exit 1; }
endef

# The partition's report lies in its own folder, which the lines of a whole
# sign-off share, so each level's run holds a lock on its folder.
readpath: $(FLAT_INPUTS)
	@for entry in pfc_part:$(PART_BUILD)/pfc_part pfc_top:$(TOP_BUILD); do \
	  level=$${entry%%:*}; dir=$${entry#*:}; \
	  ( flock 9 && $(call readpath_run,$$level,$$dir) ) 9> $$dir/readpath.lock || exit 1; \
	done

# A bad input for the check: make readpath-case READPATH_CASE=tests/cases/FILE.v
READPATH_CASE ?= tests/cases/readpath_gate.v
readpath-case:
	@mkdir -p $(BUILD)/readpath_case
	@$(call readpath_run,pfc_top,$(BUILD)/readpath_case,READPATH_NETLIST=$(READPATH_CASE))

.PHONY: readpath readpath-case

# FOUR-STATE RESET CHECK
# The top runs from unknown registers and memories, and no control output may
# be unknown once the resets have acted. A run whose only fault is unknowns
# stands open, and passes, when the xcheck row of the open items names every
# output that it reports, so that a new unknown still fails.
XCHECK_TB  ?= tests/xcheck/xcheck_tb.sv
XCHECK_RTL ?= $(RTL_pfc_top)

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' tests/scan/ICGx1_ASAP7_75t_R.v $(foreach macro,$(MACROS),models/$(macro).sv) \
	  $(XCHECK_RTL) $(XCHECK_TB) > $(CHECKS)/xcheck/files.f
	@$(call xcheck_run,$(CHECKS)/xcheck/files.f,xcheck_tb) > $(CHECKS)/xcheck/xcheck.log 2>&1; \
	status=$$?; log=$(CHECKS)/xcheck/xcheck.log; grep "^xcheck" $$log; \
	if [ $$status -eq 0 ] && grep -qx "xcheck PASS" $$log; then exit 0; fi; \
	grep -E -A1 "FATAL" $$log; grep "^ERROR" $$log | head -6; \
	grep -qx "xcheck FAIL" $$log || exit 1; \
	awk '/^ERROR/ && !/unknown at/ { other = 1 } END { exit other }' $$log || exit 1; \
	names=$$(sed -n 's/^xcheck: \([a-z_]*\) unknown on .*/\1/p' $$log); \
	row=$$(grep -hE "^xcheck[[:space:]]" $(wildcard tb/pending signoff/pending) /dev/null); \
	test -n "$$names" -a -n "$$row" || exit 1; \
	for name in $$names; do \
	  echo "$$row" | grep -qw "$$name" || { echo "xcheck: $$name unknown and not pending"; exit 1; }; \
	done; \
	echo "xcheck OPEN, as listed: $$row"

.PHONY: xcheck

# SIGN-OFF
# Runs of some checks alone write to folders of their own, so that they
# never empty a whole sign-off run's folder.
ONLY_DIR := $(BUILD)/signoff_only

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(ONLY_DIR)/bench-$*

# The bench alone, without mutants and coverage.
bench-only-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(ONLY_DIR)/bench-only-$*

# A grade runs release 1.1's sources and bench at another core period. Its
# mutants and coverage come out as the patched top's and the partition's,
# and only the bench's cycle counts move with the ratio of the ring clock to
# the core clock, so CI checks the grade's lock and design file alone and
# leaves its bench to the grade's sign-off.
design-%:
	signoff run signoff/$*.toml --only lock,design --out $(ONLY_DIR)/design-$*

early-pfc_part: $(BUILD)/pfc_part/place_detail/pfc_part.odb
	signoff run signoff/$(SIGNOFF_pfc_part).toml --early $(BUILD)/pfc_part/place/pfc_part.def

early-pfc_top: $(BUILD)/pfc_top/synth/pfc_top.v
	signoff run signoff/$(SIGNOFF_pfc_top).toml --early $(BUILD)/pfc_top/synth/pfc_top.v

.PHONY: bench-% design-% early-pfc_part early-pfc_top

# WHOLE SIGN-OFF
# Release 1.4 signs off six configurations: release 1.1 (release 1.0's
# partition and the ECO on release 1.0's routed top), the 1.125 GHz grade
# (both levels built afresh), and the derivative's spare-cell base and its
# metal-only counter change, which rebuild release 1.3's derivative byte for
# byte as the base's start. Each product is rebuilt to GDS, the sign-off
# command runs on its partition and then on its top, which needs the
# partition's verdict, and then the project's own checks of both levels run.
# Every step runs even after a failure, and the target fails if any step
# failed. An open item listed in signoff/pending does not fail it.
# SIGNOFF_FLAGS passes options to the sign-off command, such as --release.
# signoff-1.0, signoff-1.1, signoff-fast and signoff-rect sign off one product
# each, and signoff-meco the base and the counter change.
SIGNOFF_PART_OWN := check-pfc_part check-final-pfc_part scan-pfc_part
SIGNOFF_TOP_OWN  := check-final-pfc_top scan-pfc_top flat budgets readpath mbist-exceptions clock-tree xcheck
SIGNOFF_OWN      := $(SIGNOFF_PART_OWN) $(SIGNOFF_TOP_OWN)
SIGNOFF_FLAGS    ?=

# The sign-off targets choose each product's grade themselves. A GRADE given
# on the command line would reach every make below them, so that a line
# builds another product's folders, beside the line that owns them.
SIGNOFF_TARGETS := signoff signoff-1.0 signoff-1.1 signoff-fast signoff-rect signoff-meco

$(SIGNOFF_TARGETS): grade-unset

grade-unset:
	@test -z "$(GRADE)" || { echo "$(MAKECMDGOALS): run the sign-off targets without GRADE"; exit 1; }

# The sign-off runs in three lines, each logging to a file of its own,
# printed when all have ended: release 1.1, the 1.125 GHz grade, and the
# release 1.4 products. The grade builds both levels in folders of its own.
# The release 1.4 line places release 1.1's partition, so it starts once
# release 1.1's line has built the partition (PART_BUILT), and it signs off
# its tops once that line has signed off the partition (PART_SIGNED), since
# every top's sign-off reads the partition's run in build/signoff/pfc_part.
# The patched sources and design files that the lines read are written
# before they start.
SIGNOFF_LOGS := $(BUILD)/signoff_logs
PART_BUILT   ?=
PART_SIGNED  ?=
# A marker holds the status of the step that writes it; waiting ends when
# the marker exists, whatever the status.
signoff_mark = $(if $(1),echo $$status > $(1);)
signoff_wait = $(if $(1),echo "waiting for $(1)"; while [ ! -f $(1) ]; do sleep 30; done;)

# A top's sign-off run takes about 13 GB at its peak, and the lines would
# otherwise run up to four side by side, so each top's run takes one of three
# slots and starts only with SIGNOFF_FREE_GB available (flow/signoff_slot.sh).
SIGNOFF_SLOTS   := build/signoff_slots
SIGNOFF_FREE_GB ?= 14
signoff_top = flow/signoff_slot.sh $(SIGNOFF_SLOTS) 3 $(SIGNOFF_FREE_GB) signoff run signoff/$(1).toml -j 8 $(SIGNOFF_FLAGS)

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory eco-sources grade-designs rect-design meco-sources release-1.4-designs
	@marks="PART_BUILT=$(SIGNOFF_LOGS)/part.built PART_SIGNED=$(SIGNOFF_LOGS)/part.signed"; \
	{ $(MAKE) --no-print-directory signoff-1.1 $$marks; echo $$? > $(SIGNOFF_LOGS)/1.1.status; \
	  touch $(SIGNOFF_LOGS)/part.built $(SIGNOFF_LOGS)/part.signed; \
	} > $(SIGNOFF_LOGS)/release_1.1.log 2>&1 & \
	{ $(MAKE) --no-print-directory signoff-meco $$marks; echo $$? > $(SIGNOFF_LOGS)/meco.status; \
	} > $(SIGNOFF_LOGS)/release_1.4.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-fast > $(SIGNOFF_LOGS)/grade.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/fast.status; \
	wait; \
	cat $(SIGNOFF_LOGS)/release_1.1.log $(SIGNOFF_LOGS)/grade.log $(SIGNOFF_LOGS)/release_1.4.log; \
	failed=0; for product in 1.1 fast meco; do \
	  code=$$(cat $(SIGNOFF_LOGS)/$$product.status 2>/dev/null); \
	  echo "signoff-$$product exit $${code:-unknown}"; \
	  test "$$code" = 0 || failed=1; \
	done; \
	exit $$failed

signoff-1.1:
	@status=0; \
	$(MAKE) --no-print-directory route-pfc_part views-pfc_part gds-pfc_part || status=1; \
	$(call signoff_mark,$(PART_BUILT)) \
	signoff run signoff/pfc_part.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(call signoff_mark,$(PART_SIGNED)) \
	$(MAKE) --no-print-directory route-pfc_top gds-pfc_top eco || status=1; \
	$(call signoff_top,pfc_top_eco) || status=1; \
	for check in $(SIGNOFF_PART_OWN); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

signoff-fast:
	@status=0; \
	$(MAKE) --no-print-directory GRADE=fast route-pfc_part views-pfc_part gds-pfc_part route-pfc_top gds-pfc_top \
	  || status=1; \
	signoff run signoff/pfc_part_fast.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(call signoff_top,pfc_top_fast) || status=1; \
	for check in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory GRADE=fast $$check || { echo "FAIL $$check (1.125 GHz grade)"; status=1; }; \
	done; \
	exit $$status

# The derivative places release 1.1's partition, whose sign-off it needs. A
# whole run of that sign-off on the same partition DEF and GDS serves, if it
# had the release bars whenever they are asked for; otherwise it runs here
# first.
partition_run_serves = import json, sys; report = json.load(open(sys.argv[1])); \
  digests = [digest for path, digest in report["inputs"].items() if path.endswith((".def", ".gds"))]; \
  sys.exit(0 if report["verdict"] != "PARTIAL" and (report["release"] or sys.argv[3] == "0") \
    and all(sum in digests for sum in sys.argv[2].split()) else 1)
partition_signoff = sum=$$(sha256sum $(BUILD)/pfc_part/final/pfc_part.def $(BUILD)/pfc_part/final/pfc_part.gds | cut -c1-64); \
  report=$(SIGNOFF_DIR)/pfc_part/report.json; \
  if ! { [ -f $$report ] && python3 -c '$(partition_run_serves)' $$report "$$sum" $(if $(filter --release,$(SIGNOFF_FLAGS)),1,0); }; then \
    signoff run signoff/pfc_part.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
  fi;

signoff-rect:
	@status=0; \
	$(MAKE) --no-print-directory route-pfc_part views-pfc_part gds-pfc_part || status=1; \
	$(MAKE) --no-print-directory GRADE=rect route-pfc_top gds-pfc_top rect-design || status=1; \
	$(partition_signoff) \
	$(call signoff_top,pfc_top_rect) || status=1; \
	for check in $(SIGNOFF_TOP_OWN); do \
	  $(MAKE) --no-print-directory GRADE=rect $$check || { echo "FAIL $$check (derivative)"; status=1; }; \
	done; \
	exit $$status

# The base starts from release 1.3's derivative, rebuilt by its own rules,
# and the counter change from the base. Both read release 1.1's partition
# sign-off as the derivative does; their two runs go side by side, and the
# changed paths are then timed again on the change's sign-off extraction.
signoff-meco:
	@status=0; \
	$(call signoff_wait,$(PART_BUILT)) \
	$(MAKE) --no-print-directory route-pfc_part views-pfc_part gds-pfc_part || status=1; \
	$(MAKE) --no-print-directory GRADE=rect route-pfc_top gds-pfc_top || status=1; \
	$(MAKE) --no-print-directory base meco release-1.4-designs synth-meco meco-cones || status=1; \
	$(call signoff_wait,$(PART_SIGNED)) \
	$(partition_signoff) \
	$(call signoff_top,pfc_top_base) > $(BUILD)/signoff_pfc_top_base.log 2>&1 & base=$$!; \
	$(call signoff_top,pfc_top_meco) || status=1; \
	wait $$base || status=1; cat $(BUILD)/signoff_pfc_top_base.log; \
	$(MAKE) --no-print-directory meco-paths || status=1; \
	$(MAKE) --no-print-directory base-checks || status=1; \
	$(MAKE) --no-print-directory meco-checks || status=1; \
	exit $$status


signoff-1.0:
	@status=0; \
	$(MAKE) --no-print-directory route-pfc_part views-pfc_part gds-pfc_part || status=1; \
	$(MAKE) --no-print-directory route-pfc_top gds-pfc_top || status=1; \
	signoff run signoff/pfc_part.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pfc_top.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
.PHONY: $(SIGNOFF_TARGETS) grade-unset

# RELEASE 1.1 ECO
# The ECO's sources are release 1.0's with the patches in eco/ applied, in a
# copy under build/eco/src. The copy's design file names the patched files, so
# the ECO's sign-off reads them and not rtl/ or tb/.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RTL_pfc_top_eco := $(addprefix $(ECO)/src/,$(RTL_BASE_pfc_top))
# The rewrite of the design file's paths is part of the copy's stamp, so a
# change of it renews the copy.
ECO_DESIGN_PATHS := s\#"\(rtl\|tb\)/\#"$(ECO)/src/\1/\#g

$(ECO)/src/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(RTL_BASE_pfc_top) $(sort $(wildcard tb/*.sv)),$(ECO_DESIGN_PATHS))

$(ECO)/design.json: $(ECO)/src/inputs.sha
	@echo "eco: patched sources"
	@rm -rf $(ECO)/src/rtl $(ECO)/src/tb $@
	@mkdir -p $(ECO)/src
	@cp -r rtl tb design.json $(ECO)/src/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO)/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -e '$(ECO_DESIGN_PATHS)' $(ECO)/src/design.json > $@

# The patched top is synthesized with release 1.0's settings and libraries.
$(ECO)/synth/inputs.sha: $(ECO)/design.json FORCE
	$(call stamp,$(RTL_pfc_top_eco) $(wildcard constraints/pfc_top/*.sdc) $(SDC_pfc_top) tools/synth.tcl tools/tools.mk,\
	  $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE) $(BLACKBOXES_pfc_top) $(SYNTH_THREADS) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(ECO)/synth/pfc_top.v: $(ECO)/synth/inputs.sha
	@echo "synthesis: patched pfc_top"
	@rm -rf $(ECO)/synth/stages
	@LEVEL=pfc_top SYNTH_DIR=$(ECO)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
	  RTL_FILES="$(RTL_pfc_top_eco)" SYNTH_BLACKBOXES="$(BLACKBOXES_pfc_top)" \
	  SYNTH_SDC=$(SDC_pfc_top) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  $(SYNTH_RUN) > $(ECO)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO)/synth/synth.log; rm -f $@; exit 1; }

synth-eco: $(ECO)/synth/pfc_top.v

eco-sources: $(ECO)/design.json
bench-pfc_top_eco: $(ECO)/design.json

# The 1.125 GHz grade's design files: the patched top's, and the partition's
# with the patched sources and bench, both at the grade's period.
GRADE_DESIGNS := $(ECO)/pfc_top_fast.json $(ECO)/pfc_part_fast.json

$(GRADE_DESIGNS) &: $(ECO)/design.json designs/pfc_part.json designs/grade.py
	@python3 designs/grade.py $(ECO)/design.json designs/pfc_part.json $(ECO)/src fast 0.888 $(ECO)

grade-designs: $(GRADE_DESIGNS)

# Release 1.1's signal pins, which the grade's top keeps. The list is
# committed, so that the grade builds without release 1.1's layout.
grade-pins: $(ECO)/final/pfc_top.def
	@python3 flow/fast/release_pins.py $< flow/fast/pfc_top.pins
	@git diff --quiet -- flow/fast/pfc_top.pins || echo "flow/fast/pfc_top.pins changed: commit it"

bench-pfc_part_fast bench-pfc_top_fast design-pfc_part_fast design-pfc_top_fast: $(GRADE_DESIGNS)
$(foreach level,$(LEVELS),build/fast/$(level)/synth/inputs.sha): $(GRADE_DESIGNS)

# The derivative's design file: the patched top at release 1.1's period, with
# its own flow SDC, placing release 1.1's partition.
$(ECO)/pfc_top_rect.json: $(ECO)/design.json designs/grade.py
	@python3 designs/grade.py --keep-part $(ECO)/design.json designs/pfc_part.json $(ECO)/src rect 0.941 $(ECO)

rect-design: $(ECO)/pfc_top_rect.json
bench-pfc_top_rect design-pfc_top_rect build/rect/pfc_top/synth/inputs.sha: $(ECO)/pfc_top_rect.json

.PHONY: eco-sources synth-eco grade-designs grade-pins rect-design

# RELEASE 1.4 SOURCES
# The spare-cell base of the derivative keeps release 1.1's sources. The
# counter change's sources are release 1.1's patched ones with the patches in
# eco/counters/ applied after them, in a copy under build/meco/src, and the
# change's design file names that copy.
MECO             := build/meco
COUNTER_PATCHES  := $(sort $(wildcard eco/counters/*.patch))
MECO_DESIGN_PATHS := s\#"$(ECO)/src/\#"$(MECO)/src/\#g
RTL_pfc_top_meco := $(addprefix $(MECO)/src/,$(RTL_BASE_pfc_top))

$(MECO)/src/inputs.sha: $(ECO)/design.json FORCE
	$(call stamp,$(ECO)/src/inputs.sha $(COUNTER_PATCHES),$(MECO_DESIGN_PATHS))

$(MECO)/design.json: $(MECO)/src/inputs.sha
	@echo "meco: patched sources"
	@rm -rf $(MECO)/src/rtl $(MECO)/src/tb $(MECO)/src/design.json $@
	@mkdir -p $(MECO)/src
	@cp -r $(ECO)/src/rtl $(ECO)/src/tb $(MECO)/src/
	@cp $(ECO)/design.json $(MECO)/src/design.json
	@for patch in $(COUNTER_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -r - -d $(MECO)/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -e '$(MECO_DESIGN_PATHS)' $(MECO)/src/design.json > $@

# Both products' design files place release 1.1's partition at release 1.1's
# period and read the derivative's flow constraints.
$(ECO)/pfc_top_base.json: $(ECO)/design.json designs/grade.py
	@python3 designs/grade.py --keep-part --name pfc_top_base $(ECO)/design.json designs/pfc_part.json $(ECO)/src rect 0.941 $(ECO)

$(MECO)/pfc_top_meco.json: $(MECO)/design.json designs/grade.py
	@python3 designs/grade.py --keep-part --name pfc_top_meco $(MECO)/design.json designs/pfc_part.json $(MECO)/src rect 0.941 $(MECO)

meco-sources: $(MECO)/design.json
release-1.4-designs: $(ECO)/pfc_top_base.json $(MECO)/pfc_top_meco.json
bench-pfc_top_base design-pfc_top_base: $(ECO)/pfc_top_base.json
bench-pfc_top_meco bench-only-pfc_top_meco design-pfc_top_meco: $(MECO)/pfc_top_meco.json

.PHONY: meco-sources release-1.4-designs

# RELEASE 1.4 BASE
# Spare clusters added to release 1.3's routed derivative by one scripted
# stage in build/base: the spares are placed in free sites with every cell of
# the release locked, the fill is placed again, and the router takes the tie
# nets alone in a session of its own in which every other wire is held. Their
# wiring is then spliced into the layout, whose DEF gives the final database.
# The derivative is built by its own rules (GRADE=rect) before this runs.
BASE         := build/base
RECT_TOP     := build/rect/pfc_top
SPARE_FILES  := $(sort $(wildcard flow/spares/*.tcl flow/spares/*.py))
RECT_SETTINGS := $(wildcard flow/rect/*.tcl flow/rect/*/*.tcl) tools/joined_inputs.tcl
spares_env    = LEVEL=pfc_top BUILD_DIR=$(RECT_TOP) PLATFORM_DIR=$(PLATFORM_DIR) SPARES_DIR=$(1) \
                SETTINGS_OVERRIDE=flow/rect/settings.tcl SDC_FILE=constraints/pfc_top_rect/flow.sdc

# Routes the nets listed in $(2)/nets.txt on $(2)/pfc_top.def into $(1) with
# every other wire held, and splices them into $(1)/pfc_top.def.
route_held = \
  $(call spares_env,$(1)) HELD_DEF=$(2)/pfc_top.def HELD_NETS=$(2)/nets.txt HELD_OUT=$(1) \
    $(call pnr_blocks_run,flow/spares/route_held.tcl) > $(1)/route.log 2>&1 || { tail -20 $(1)/route.log; exit 1; }; \
  python3 flow/spares/splice.py $(2)/pfc_top.def $(1)/routed.def $(2)/nets.txt $(1)/pfc_top.def

$(BASE)/inputs.sha: FORCE
	$(call stamp,$(RECT_TOP)/final/pfc_top.odb $(RECT_TOP)/final/pfc_top.def $(SPARE_FILES) $(FLOW_COMMON) \
	  flow/corners.tcl $(wildcard flow/pfc_top/*.tcl) $(RECT_SETTINGS) $(BLOCK_VIEWS_pfc_top) \
	  $(wildcard constraints/pfc_top/*.sdc constraints/pfc_top_rect/*.sdc) tools/tools.mk $(PNR_HOOKS),$(PNR_THREADS) $(TOOL_VERSIONS))

# The base is built on release 1.3's derivative alone: a rebuild of it that
# drifted from the released DEF stops here.
RECT_RELEASED_MD5 := 1d0fe1d9f0b6701a

$(BASE)/finish/pfc_top.odb: $(BASE)/inputs.sha
	@md5sum $(RECT_TOP)/final/pfc_top.def | cut -c1-16 | grep -qx $(RECT_RELEASED_MD5) \
	  || { echo "base: $(RECT_TOP)/final/pfc_top.def is not release 1.3's derivative ($(RECT_RELEASED_MD5))"; exit 1; }
	@rm -rf $(addprefix $(BASE)/,add route finish final logs) && mkdir -p $(BASE)/logs $(BASE)/route
	@echo "base: spares"
	@$(call spares_env,$(BASE)) SPARES_START=$(RECT_TOP)/final/pfc_top.odb \
	  $(call pnr_blocks_run,flow/spares/add.tcl) > $(BASE)/logs/add.log 2>&1 || { tail -20 $(BASE)/logs/add.log; exit 1; }
	@grep "^spares:" $(BASE)/logs/add.log
	@echo "base: tie nets"
	@$(call route_held,$(BASE)/route,$(BASE)/add)
	@echo "base: finish"
	@$(call spares_env,$(BASE)) FINISH_DEF=$(BASE)/route/pfc_top.def \
	  $(call pnr_blocks_run,flow/spares/finish.tcl) > $(BASE)/logs/finish.log 2>&1 || { tail -20 $(BASE)/logs/finish.log; exit 1; }
	@cat $(BASE)/finish/slack.rpt

$(BASE)/final/pfc_top.gds: $(BASE)/finish/pfc_top.odb $(PART_BUILD)/pfc_part/final/pfc_part.gds flow/gds.py
	@echo "gds: base"
	@klayout -zz -r flow/gds.py -rd design=pfc_top -rd def_file=$(BASE)/final/pfc_top.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS) $(abspath $(RECT_TOP)/final/pfc_part_stream.lef)" \
	  -rd gds_files="$(GDS_CELLS)" -rd block_gds_files=$(PART_BUILD)/pfc_part/final/pfc_part.gds \
	  -rd allow_empty='fake.*' -rd out_file=$@ > $(BASE)/final/gds.log 2>&1 \
	  || { tail -20 $(BASE)/final/gds.log; rm -f $@; exit 1; }
	@tail -1 $(BASE)/final/gds.log

base: $(BASE)/final/pfc_top.gds
.PHONY: base

# RELEASE 1.4 METAL-ONLY CHANGE
# The counter change's sources are synthesized with the derivative's
# settings, for the cone comparison against the derivative's own synthesis
# and as sign-off's reference netlist. The gate patch in eco/counters is made
# by hand on the base's netlist; one scripted stage in build/meco maps it onto
# the base's free spares, rewires the pins that it names, routes the changed
# nets alone with every other wire held and splices them into the base.
MECO_SDC := constraints/pfc_top_rect/flow.sdc

$(MECO)/synth/inputs.sha: $(MECO)/design.json FORCE
	$(call stamp,$(RTL_pfc_top_meco) $(wildcard constraints/pfc_top/*.sdc constraints/pfc_top_rect/*.sdc) \
	  constraints/pfc_part_fast/port_view.sdc tools/synth.tcl tools/tools.mk,\
	  $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE) $(BLACKBOXES_pfc_top) $(SYNTH_THREADS) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(MECO)/synth/pfc_top.v: $(MECO)/synth/inputs.sha
	@echo "synthesis: counter change"
	@rm -rf $(MECO)/synth/stages
	@LEVEL=pfc_top SYNTH_DIR=$(MECO)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
	  RTL_FILES="$(RTL_pfc_top_meco)" SYNTH_BLACKBOXES="$(BLACKBOXES_pfc_top)" \
	  SYNTH_SDC=$(MECO_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  $(SYNTH_RUN) > $(MECO)/synth/synth.log 2>&1 \
	  || { tail -30 $(MECO)/synth/synth.log; rm -f $@; exit 1; }

synth-meco: $(MECO)/synth/pfc_top.v

# The registers whose next state the change alters, by the same solver as
# release 1.1's ECO, against the derivative's synthesis.
$(MECO)/cones/inputs.sha: $(MECO)/synth/pfc_top.v FORCE
	$(call stamp,$(MECO)/synth/pfc_top.v $(RECT_TOP)/synth/pfc_top.v flow/eco/cones.py flow/meco/register_names.py \
	  $(ECO_LIBS),)

$(MECO)/cones/cones.tsv: $(MECO)/cones/inputs.sha
	@echo "meco: changed cones"
	@python3 flow/meco/register_names.py $(RECT_TOP)/synth/pfc_top.v $(MECO)/synth/pfc_top.v $(MECO)/cones/pfc_top.v
	@python3 flow/eco/cones.py $(RECT_TOP)/synth/pfc_top.v $(MECO)/cones/pfc_top.v $@ $(MECO)/cones/cones.rpt \
	  $(ECO_LIBS) || { rm -f $@; exit 1; }
	@cat $(MECO)/cones/cones.rpt

meco-cones: $(MECO)/cones/cones.tsv

$(MECO)/inputs.sha: FORCE
	$(call stamp,$(BASE)/final/pfc_top.odb eco/counters/gates.txt $(sort $(wildcard flow/meco/*.tcl)) $(SPARE_FILES) \
	  $(FLOW_COMMON) flow/corners.tcl $(wildcard flow/pfc_top/*.tcl) $(RECT_SETTINGS) \
	  $(BLOCK_VIEWS_pfc_top) $(wildcard constraints/pfc_top/*.sdc constraints/pfc_top_rect/*.sdc) tools/tools.mk \
	  $(PNR_HOOKS),$(PNR_THREADS) $(TOOL_VERSIONS))

$(MECO)/finish/pfc_top.odb: $(MECO)/inputs.sha
	@rm -rf $(addprefix $(MECO)/,patch route finish final logs) && mkdir -p $(MECO)/logs $(MECO)/route
	@echo "meco: gate patch"
	@$(call spares_env,$(MECO)) MECO_START=$(BASE)/final/pfc_top.odb MECO_PATCH=eco/counters/gates.txt \
	  $(call pnr_blocks_run,flow/meco/patch.tcl) > $(MECO)/logs/patch.log 2>&1 || { tail -20 $(MECO)/logs/patch.log; exit 1; }
	@grep "^patch:" $(MECO)/logs/patch.log
	@nets=$$(wc -l < $(MECO)/patch/nets.txt); \
	bound=$$(python3 -c 'import sys, tomllib; print(next(goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "nets_rerouted"))' signoff/pfc_top_meco.toml); \
	test "$$nets" -le "$$bound" || { echo "meco: the patch changes $$nets nets, over the bound of $$bound in signoff/pfc_top_meco.toml"; exit 1; }
	@echo "meco: changed nets"
	@$(call route_held,$(MECO)/route,$(MECO)/patch)
	@echo "meco: finish"
	@$(call spares_env,$(MECO)) FINISH_DEF=$(MECO)/route/pfc_top.def \
	  $(call pnr_blocks_run,flow/spares/finish.tcl) > $(MECO)/logs/finish.log 2>&1 || { tail -20 $(MECO)/logs/finish.log; exit 1; }
	@cat $(MECO)/finish/slack.rpt
	@echo "meco: changed paths"
	@$(call spares_env,$(MECO)) $(call pnr_blocks_run,flow/meco/paths.tcl) > $(MECO)/logs/paths.log 2>&1 \
	  || { tail -20 $(MECO)/logs/paths.log; exit 1; }
	@tail -n +2 $(MECO)/paths/slack.rpt | sort -t '	' -k2,2g | head -1 | awk -F '\t' '{ print "worst setup at SS into the counters:", $$2, "ps" }'
	@tail -n +2 $(MECO)/paths/slack.rpt | sort -t '	' -k3,3g | head -1 | awk -F '\t' '{ print "worst hold at FF into the counters:", $$3, "ps" }'

$(MECO)/final/pfc_top.gds: $(MECO)/finish/pfc_top.odb $(PART_BUILD)/pfc_part/final/pfc_part.gds flow/gds.py
	@echo "gds: meco"
	@klayout -zz -r flow/gds.py -rd design=pfc_top -rd def_file=$(MECO)/final/pfc_top.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS) $(abspath $(RECT_TOP)/final/pfc_part_stream.lef)" \
	  -rd gds_files="$(GDS_CELLS)" -rd block_gds_files=$(PART_BUILD)/pfc_part/final/pfc_part.gds \
	  -rd allow_empty='fake.*' -rd out_file=$@ > $(MECO)/final/gds.log 2>&1 \
	  || { tail -20 $(MECO)/final/gds.log; rm -f $@; exit 1; }
	@tail -1 $(MECO)/final/gds.log

meco: $(MECO)/final/pfc_top.gds
.PHONY: synth-meco meco-cones meco

# The routed counter change in doc/, drawn as release 1.1's.
doc/pfc_top_meco_routed.png: $(MECO)/finish/pfc_top.odb flow/picture_top.tcl
	@mkdir -p $(MECO)/picture
	@QT_QPA_PLATFORM=offscreen LEVEL=pfc_top BUILD_DIR=$(MECO) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SETTINGS_OVERRIDE=flow/check/release_1.4_settings.tcl DEF_FILE=$(MECO)/final/pfc_top.def ROUTED=1 \
	  IMAGE=$(MECO)/picture/pfc_top.png openroad -no_splash -gui -exit flow/picture_top.tcl > $(MECO)/picture/picture.log 2>&1 \
	  || { tail -10 $(MECO)/picture/picture.log; exit 1; }
	@convert $(MECO)/picture/pfc_top.png -resize 60% -colors 16 $@

picture-routed-meco: doc/pfc_top_meco_routed.png
.PHONY: picture-routed-meco

# The changed paths again on sign-off's extraction of the same layout, one
# corner at a time, beside the stage's own figures. The stage's extraction
# reads more wire capacitance than sign-off's, so its slacks may be lower;
# a stage slack over sign-off's by more than 5 ps fails.
meco-paths: $(MECO)/finish/pfc_top.odb
	@for corner in SS FF; do \
	  rm -rf $(MECO)/paths_$$corner && mkdir -p $(MECO)/paths_$$corner; \
	  $(call spares_env,$(MECO)) PATHS_OUT=$(MECO)/paths_$$corner PATHS_SPEF=$(SIGNOFF_DIR)/pfc_top_meco/parasitics/$$corner.spef \
	    $(call pnr_blocks_run,flow/meco/paths.tcl) > $(MECO)/paths_$$corner/paths.log 2>&1 \
	    || { tail -5 $(MECO)/paths_$$corner/paths.log; exit 1; }; \
	done
	@awk -F '\t' -f flow/meco/paths_gap.awk $(MECO)/paths/slack.rpt $(MECO)/paths_SS/slack.rpt $(MECO)/paths_FF/slack.rpt
.PHONY: meco-paths

# RELEASE 1.4 CHECKS
# The spare check reads a product's final database and judges its spares
# against the plan in flow/spares/settings.tcl. In the counter change, the
# spares in use must be those that the gate patch's mapping lists.
SPARES_DB    ?= $(TOP_BUILD)/final/pfc_top.odb
SPARES_OUT   ?= $(CHECKS)/spares
SPARES_PATCH ?= $(wildcard $(TOP_BUILD)/patch/gates.tsv)

spares: $(TOP_BUILD)/finish/pfc_top.odb
	@mkdir -p $(SPARES_OUT) && rm -f $(SPARES_OUT)/spares.rpt
	@SPARES_DB=$(SPARES_DB) SPARES_OUT=$(SPARES_OUT) SPARES_PATCH=$(SPARES_PATCH) \
	  $(call pnr_run,flow/check/spares.tcl) > $(SPARES_OUT)/spares.log 2>&1; \
	  status=$$?; cat $(SPARES_OUT)/spares.rpt 2>/dev/null; \
	  test $$status -eq 0 || { grep -E "^spares FAIL" $(SPARES_OUT)/spares.log || tail -5 $(SPARES_OUT)/spares.log; exit 1; }

# No spare joins a chain, so both products keep the derivative's chains,
# read from the stitch reports as for the derivative itself.
$(BASE)/scan/chains.rpt $(MECO)/scan/chains.rpt: $(PART_BUILD)/pfc_part/scan_stitch/chains.rpt \
  $(RECT_TOP)/scan_stitch/chains.rpt
	@mkdir -p $(@D)
	@$(call partition_chains,$(PART_BUILD)) > $@
	@grep "^chain" $(RECT_TOP)/scan_stitch/chains.rpt >> $@

# The own checks of the top run on both products as on the derivative, and
# the spare check with them. Their tops stand outside the derivative's
# folder, where its settings look for the partition's views, so the checks
# read flow/check/release_1.4_settings.tcl.
PRODUCT_CHECKS := $(SIGNOFF_TOP_OWN) spares
product_checks  = status=0; for check in $(PRODUCT_CHECKS); do \
    $(MAKE) --no-print-directory GRADE=rect TOP_BUILD=$(1) TOP_SIGNOFF=$(2) \
      CHECK_SETTINGS=flow/check/release_1.4_settings.tcl $(3) $$check || { echo "FAIL $$check ($(2))"; status=1; }; \
  done; exit $$status

base-checks: $(BASE)/final/pfc_top.gds
	@$(call product_checks,$(BASE),pfc_top_base)

meco-checks: $(MECO)/final/pfc_top.gds
	@$(call product_checks,$(MECO),pfc_top_meco,XCHECK_RTL="$(RTL_pfc_top_meco)")

.PHONY: spares base-checks meco-checks

# CHANGED CONES
# The registers whose next state the patch changes, proved by a solver on the
# two synthesized netlists, and the new cones of those registers.
ECO_LIBS := $(EQUIV_LIBS) $(MACRO_LIBS) $(BUILD)/pfc_part/views/pfc_part_SS.lib

$(ECO)/cones/inputs.sha: $(ECO)/synth/pfc_top.v $(BUILD)/pfc_top/synth/pfc_top.v FORCE
	$(call stamp,$(ECO)/synth/pfc_top.v $(BUILD)/pfc_top/synth/pfc_top.v flow/eco/cones.py $(ECO_LIBS),)

$(ECO)/cones/cones.tsv: $(ECO)/cones/inputs.sha
	@echo "eco: changed cones"
	@python3 flow/eco/cones.py $(BUILD)/pfc_top/synth/pfc_top.v $(ECO)/synth/pfc_top.v $@ $(ECO)/cones/cones.rpt \
	  $(ECO_LIBS) || { rm -f $@; exit 1; }

# ECO LAYOUT
# One scripted stage on a copy of release 1.0's routed top: the transplant,
# incremental routing, repair at each corner in a session of its own, fill
# and the hand-off files. Any change of its inputs reruns it from the start.
ECO_STEPS   := transplant route repair_SS repair_FF finish
ECO_SCRIPTS := $(sort $(wildcard flow/eco/*.tcl))
eco_env      = LEVEL=pfc_top BUILD_DIR=$(BUILD)/pfc_top PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(ECO) \
               SETTINGS_OVERRIDE=flow/eco/settings.tcl SDC_FILE=$(SDC_pfc_top)

$(ECO)/inputs.sha: $(ECO)/cones/cones.tsv $(BUILD)/pfc_top/finish/pfc_top.odb FORCE
	$(call stamp,$(ECO)/cones/cones.tsv $(BUILD)/pfc_top/finish/pfc_top.odb $(BUILD)/pfc_top/scan_stitch/chains.tsv \
	  $(ECO_SCRIPTS) $(FLOW_COMMON) $(wildcard flow/pfc_top/*.tcl) $(BLOCK_VIEWS_pfc_top) \
	  $(wildcard constraints/pfc_top/*.sdc) tools/tools.mk $(PNR_HOOKS),$(PNR_THREADS) $(TOOL_VERSIONS))

$(ECO)/finish/pfc_top.odb: $(ECO)/inputs.sha
	@rm -rf $(addprefix $(ECO)/,$(ECO_STEPS) final logs) && mkdir -p $(ECO)/logs
	@start=$$(date +%s); \
	for step in $(ECO_STEPS); do \
	  echo "eco: $$step"; \
	  case $$step in repair_*) corner=$${step#repair_}; script=repair;; *) corner=; script=$$step;; esac; \
	  $(eco_env) ECO_CORNER=$$corner $(call pnr_blocks_run,flow/eco/$$script.tcl) > $(ECO)/logs/$$step.log 2>&1 \
	    || { tail -20 $(ECO)/logs/$$step.log; exit 1; }; \
	done; \
	for corner in SS FF; do for mode in func mbist shift; do \
	  $(eco_env) ECO_CORNER=$$corner ECO_MODE=$$mode $(call pnr_blocks_run,flow/eco/report.tcl) \
	    > $(ECO)/logs/report_$${mode}_$$corner.log 2>&1 || { tail -20 $(ECO)/logs/report_$${mode}_$$corner.log; exit 1; }; \
	done; done; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO)/runtime
	@$(MAKE) --no-print-directory eco-removed-listed
	@cp $(ECO)/final/pfc_top.odb $@
	@cat $(ECO)/cones/cones.rpt | head -2; cat $(ECO)/transplant/transplant.rpt
	@cat $(ECO)/repair_SS/endpoints.rpt $(ECO)/repair_FF/endpoints.rpt
	@cat $(ECO)/finish/slack_*_*.rpt

# The stream abstract is named by its full path, since the reader looks for
# LEF files from the DEF's folder, where release 1.0's merge finds a copy.
$(ECO)/final/pfc_top.gds: $(ECO)/finish/pfc_top.odb $(BUILD)/pfc_part/final/pfc_part.gds \
  $(BUILD)/pfc_top/final/pfc_part_stream.lef flow/gds.py
	@echo "gds: patched pfc_top"
	@klayout -zz -r flow/gds.py -rd design=pfc_top -rd def_file=$(ECO)/final/pfc_top.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS) $(abspath $(BUILD)/pfc_top/final/pfc_part_stream.lef)" \
	  -rd gds_files="$(GDS_CELLS)" -rd block_gds_files=$(BUILD)/pfc_part/final/pfc_part.gds \
	  -rd allow_empty='fake.*' -rd out_file=$@ > $(ECO)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO)/final/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO)/final/gds.log

eco: $(ECO)/final/pfc_top.gds

# Every cell that the transplant removed must stand in the sign-off
# configuration's [frozen] except list, so that a changed ECO stops here.
ECO_CONFIG ?= signoff/pfc_top_eco.toml

eco-removed-listed:
	@test -s $(ECO)/transplant/removed.txt || { echo "eco: no list of removed cells"; exit 1; }
	@unlisted=$$(awk '{ print $$1 }' $(ECO)/transplant/removed.txt | while read -r name; do \
	  grep -qF "\"$$name\"" $(ECO_CONFIG) || echo "$$name"; done); \
	if [ -n "$$unlisted" ]; then echo "eco: removed cells not listed under [frozen] except in $(ECO_CONFIG):" $$unlisted; exit 1; fi; \
	echo "eco: all $$(wc -l < $(ECO)/transplant/removed.txt) removed cells are listed in $(ECO_CONFIG)"

.PHONY: eco eco-removed-listed

# The patched top's chains for the scan shift simulation: the partitions'
# chains as at release 1.0, then the top's chains in the order that the
# transplant wrote, spliced segments included.
$(ECO)/scan/chains.rpt: $(ECO)/finish/pfc_top.odb $(BUILD)/pfc_part/scan_stitch/pfc_part.odb
	@mkdir -p $(@D)
	@$(call partition_chains,$(BUILD)) > $@
	@awk -F '\t' 'NR > 1 { count[$$1]++ } END { for (chain in count) print "chain", chain, count[chain], "flops" }' \
	  $(ECO)/transplant/chains.tsv | sort -k2,2n >> $@

# The project's own checks on the patched top, as on release 1.0's.
eco-checks: $(ECO)/final/pfc_top.gds
	@status=0; for check in $(SIGNOFF_TOP_OWN); do \
	  $(MAKE) --no-print-directory TOP_BUILD=$(ECO) TOP_SIGNOFF=pfc_top_eco XCHECK_RTL="$(RTL_pfc_top_eco)" $$check \
	    || { echo "FAIL $$check (patched top)"; status=1; }; \
	done; exit $$status

.PHONY: eco-checks

# The routed patched top in doc/, drawn as release 1.0's.
doc/pfc_top_eco_routed.png: $(ECO)/finish/pfc_top.odb flow/picture_top.tcl
	@mkdir -p $(ECO)/picture
	@QT_QPA_PLATFORM=offscreen LEVEL=pfc_top BUILD_DIR=$(BUILD)/pfc_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF_FILE=$(ECO)/final/pfc_top.def ROUTED=1 IMAGE=$(ECO)/picture/pfc_top.png \
	  openroad -no_splash -gui -exit flow/picture_top.tcl > $(ECO)/picture/picture.log 2>&1 \
	  || { tail -10 $(ECO)/picture/picture.log; exit 1; }
	@convert $(ECO)/picture/pfc_top.png -resize 60% -colors 16 $@

picture-routed-eco: doc/pfc_top_eco_routed.png
.PHONY: picture-routed-eco

# HAND-OFF
# Both levels go from their final databases into a folder each under
# build/handoff: the routed database, DEF, GDS and netlist, the abstract, the
# timing views at SS, TT and FF, the parasitics of the flow's one extraction
# corner, one SDC per mode written by the timer, and beside the partition's
# SDCs the port budgets that the routed top gives each instance. Each view is
# then read back, the top's view is timed in a wrapper against the top's
# sign-off, or its own timing where no sign-off run read its DEF, each pin
# group to 5 ps, and a manifest lists every file with its checksum.
HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
HANDOFF_MODES  := func mbist shift
HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(call level_dir,$(level))/finish/$(level).odb \
                    $(call level_dir,$(level))/final/$(level).gds) $(BLOCK_VIEWS_pfc_top)
# The level may be a shell variable, so its folder is chosen by the shell.
handoff_dir     = $$(test "$(1)" = pfc_top && echo $(TOP_BUILD) || echo $(PART_BUILD)/$(1))
handoff_env     = LEVEL=$(1) BUILD_DIR=$(call handoff_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS_OVERRIDE=$(CHECK_SETTINGS) \
                  SDC_DIR_pfc_part=$(SDC_DIR_pfc_part) SDC_DIR_pfc_top=$(SDC_DIR_pfc_top)

# An SDC of the hand-off may source no script and name no path of this
# machine, and must read on the level's final database under the strict
# hook, where an object that matches nothing stops the run.
handoff_sdc_check = \
  if grep -v '^\#' $(2) | grep -qw source || grep -qE '/(opt|var|work|tmp|home|root)/' $(2); then \
    echo "$(2): sources a script or names a path of this machine"; exit 1; \
  fi; \
  $(call handoff_env,$(1)) HANDOFF_SDC=$(2) $(call pnr_strict_handoff,flow/handoff/read_sdc.tcl) > $(3) 2>&1 \
    || { tail -5 $(3); echo "$(2): does not read back on the final database of $(1)"; exit 1; }

handoff_views_env = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

# The top's sign-off run counts when it read a DEF equal to the handed-off
# one. Its extraction of each corner then serves the top's views and the
# wrapper comparison, and its timing facts name the reference registers.
# Otherwise the flow's one extraction serves every corner. grep reads every
# digest, because under pipefail a grep -q that stops at the first could
# break the pipe of the listing and drop the run.
read_def_digests = import json, sys; \
  print("\n".join(digest for path, digest in json.load(open(sys.argv[1]))["inputs"].items() if path.endswith(".def")))
handoff_signoff_run = sum=$$(sha256sum $(HANDOFF)/pfc_top/pfc_top.def | cut -c1-64); \
  report=$(SIGNOFF_DIR)/$(TOP_SIGNOFF)/report.json; \
  if [ -f $$report ] && python3 -c '$(read_def_digests)' $$report | grep -x $$sum > /dev/null; then \
    echo $(SIGNOFF_DIR)/$(TOP_SIGNOFF); fi > $(HANDOFF_WORK)/signoff_run
handoff_spef  = $${run:+$$run/parasitics/$$corner.spef}
handoff_facts = $${run:+$$run/timing/func/$$corner/sta.tsv}

# Times the wrapper around the top's views in $(1) at every corner, into
# $(2), where the top's own timing has already written its tables.
handoff_view_slack = \
  for corner in $(VIEW_CORNERS); do \
    $(call handoff_env,pfc_top) VIEW_CORNER=$$corner HANDOFF_ROLE=view HANDOFF_OUT=$(2) \
      HANDOFF_VIEW=$(1)/pfc_top_$$corner.lib HANDOFF_NETLIST=$(HANDOFF_WORK)/pfc_top_wrapper.v \
      $(call pnr_run,flow/handoff/port_slack.tcl) > $(2)/view_$$corner.log 2>&1 \
      || { tail -20 $(2)/view_$$corner.log; exit 1; }; \
  done

# Checks the top abstract $(1), reports to $(2) and logs to $(3).
handoff_abstract_check = \
  $(call handoff_env,pfc_top) HANDOFF_LEF=$(1) HANDOFF_REPORT=$(2) \
    $(call pnr_run,flow/handoff/check_abstract.tcl) > $(3) 2>&1; \
  status=$$?; sed 's/^/  /' $(2) 2>/dev/null; \
  test $$status -eq 0 || { tail -5 $(3); exit 1; }

handoff-views: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/checks $(addprefix $(HANDOFF)/,$(LEVELS))
	@date +%s > $(HANDOFF_WORK)/start
	@for level in $(LEVELS); do \
	  dir=$(call handoff_dir,$$level); \
	  cp $(foreach kind,odb def gds v spef,$$dir/final/$$level.$(kind)) $(HANDOFF)/$$level/ || exit 1; \
	done
	@cp $(BLOCK_VIEWS_pfc_top) $(HANDOFF)/pfc_part/
	@$(handoff_signoff_run)
	@echo "hand-off: views of pfc_top"
	@run=$$(cat $(HANDOFF_WORK)/signoff_run); for corner in $(VIEW_CORNERS); do \
	  spef=$(handoff_spef); \
	  $(call handoff_env,pfc_top) VIEW_CORNER=$$corner SDC_FILE=$(SDC_DIR_pfc_top)/views.sdc HANDOFF_OUT=$(HANDOFF)/pfc_top \
	    HANDOFF_SPEF=$${spef:-$(TOP_BUILD)/final/pfc_top.spef} \
	    $(call pnr_run,flow/handoff/views.tcl) > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done
	@grep -h "^views:" $(HANDOFF_WORK)/views_*.log | sed 's/^/  /'
	@grep -h "^abstract:" $(HANDOFF_WORK)/views_*.log
	@echo "hand-off: one SDC per mode"
	@for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do \
	  $(call handoff_env,$$level) HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/$$level \
	    $(call pnr_run,flow/handoff/sdc.tcl) > $(HANDOFF_WORK)/sdc_$${level}_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$${level}_$$mode.log; exit 1; }; \
	  $(call handoff_sdc_check,$$level,$(HANDOFF)/$$level/$${level}_$$mode.sdc,$(HANDOFF_WORK)/read_sdc_$${level}_$$mode.log); \
	  echo "  $${level}_$$mode.sdc: sources nothing, names no machine path, reads back with every object matched"; \
	done; done
	@echo "hand-off: port budgets of the partition instances"
	@$(MAKE) --no-print-directory budgets > $(HANDOFF_WORK)/budgets.log 2>&1; \
	for corner in $(FLAT_CORNERS); do \
	  grep -hE "^(every|[0-9]+ port)" $(CHECKS)/budgets/pfc_top_$$corner.log | sed 's/^/  /' \
	    || { tail -5 $(HANDOFF_WORK)/budgets.log; echo "the budgets at $$corner were not judged"; exit 1; }; \
	  cp $(CHECKS)/budgets/budgets_$$corner.rpt $(HANDOFF)/pfc_part/ || exit 1; \
	done
	@echo "hand-off: views read back"
	@for level in $(LEVELS); do \
	  $(call handoff_env,$$level) HANDOFF_OUT=$(HANDOFF_WORK) $(call pnr_run,flow/handoff/wrapper.tcl) \
	    > $(HANDOFF_WORK)/wrapper_$$level.log 2>&1 || { tail -20 $(HANDOFF_WORK)/wrapper_$$level.log; exit 1; }; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  $(handoff_views_env) HANDOFF_CORNER=$$corner HANDOFF_LEVEL=pfc_part HANDOFF_NETLIST=$(HANDOFF)/pfc_top/pfc_top.v \
	    HANDOFF_DESIGN=pfc_top HANDOFF_REPORT=$(HANDOFF)/checks/views_pfc_part_$$corner.rpt \
	    $(call pnr_run,flow/handoff/read_views.tcl) > $(HANDOFF_WORK)/views_pfc_part_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views_pfc_part_$$corner.log; exit 1; }; \
	  $(handoff_views_env) HANDOFF_CORNER=$$corner HANDOFF_LEVEL=pfc_top HANDOFF_NETLIST=$(HANDOFF_WORK)/pfc_top_wrapper.v \
	    HANDOFF_DESIGN=pfc_top_wrapper HANDOFF_REPORT=$(HANDOFF)/checks/views_pfc_top_$$corner.rpt \
	    $(call pnr_run,flow/handoff/read_views.tcl) > $(HANDOFF_WORK)/views_pfc_top_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views_pfc_top_$$corner.log; exit 1; }; \
	done
	@grep -h "^read-back" $(HANDOFF_WORK)/views_pfc_*_*.log | sed 's/^/  /'
	@$(call handoff_abstract_check,$(HANDOFF)/pfc_top/pfc_top.lef,$(HANDOFF)/checks/abstract_pfc_top.rpt,$(HANDOFF_WORK)/abstract.log)
	@echo "hand-off: the top's view in a wrapper"
	@run=$$(cat $(HANDOFF_WORK)/signoff_run); for corner in $(VIEW_CORNERS); do \
	  spef=$(handoff_spef); \
	  $(call handoff_env,pfc_top) VIEW_CORNER=$$corner HANDOFF_ROLE=layout HANDOFF_OUT=$(HANDOFF_WORK) \
	    HANDOFF_SPEF=$${spef:-$(TOP_BUILD)/final/pfc_top.spef} HANDOFF_FACTS=$(handoff_facts) \
	    $(call pnr_run,flow/handoff/port_slack.tcl) > $(HANDOFF_WORK)/layout_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/layout_$$corner.log; exit 1; }; \
	done
	@$(call handoff_view_slack,$(HANDOFF)/pfc_top,$(HANDOFF_WORK))
	@tclsh flow/handoff/compare.tcl $(HANDOFF_WORK) $(SIGNOFF_DIR)/$(TOP_SIGNOFF) $(HANDOFF)/pfc_top/pfc_top.def \
	  $(HANDOFF)/checks/wrapper_pfc_top.rpt | sed 's/^/  /' || touch $(HANDOFF_WORK)/wrapper.failed
ifeq ($(GRADE),fast)
	@echo "hand-off: pins of the top abstract against release 1.1's"
	@$(call abstract_pins_check,$(PINS_REFERENCE),$(HANDOFF)/pfc_top/pfc_top.lef,$(HANDOFF)/checks/abstract_pins.rpt) \
	  || touch $(HANDOFF_WORK)/abstract_pins.failed
endif
	@$(if $(HANDOFF_EXTRAS),$(MAKE) --no-print-directory $(HANDOFF_EXTRAS))
	@tclsh flow/handoff/manifest.tcl $(HANDOFF)
	@echo "hand-off: $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"
	@test ! -e $(HANDOFF_WORK)/abstract_pins.failed || { echo "hand-off FAIL: the top abstract's pins do not compare equal with release 1.1's"; exit 1; }
	@test ! -e $(HANDOFF_WORK)/wrapper.failed || { echo "hand-off FAIL: the top's view in the wrapper differs from its reference by more than 5 ps"; exit 1; }

# One SDC or one top abstract alone, for the bad inputs in tests/cases.
handoff-check-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_sdc_check,$(CHECK_LEVEL),$(CHECK_SDC),$(HANDOFF_WORK)/check_sdc.log)
	@echo "$(CHECK_SDC): reads back on the final database of $(CHECK_LEVEL)"

handoff-check-abstract:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_abstract_check,$(CHECK_LEF),$(HANDOFF_WORK)/check_abstract.rpt,$(HANDOFF_WORK)/check_abstract.log)

# Other views of the top in the wrapper, against the top's own timing that
# make handoff left in the work folder.
handoff-check-wrapper:
	@rm -rf $(HANDOFF_WORK)/check_wrapper && mkdir -p $(HANDOFF_WORK)/check_wrapper
	@cp $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/layout_$(corner).tsv) $(HANDOFF_WORK)/check_wrapper/
	@$(call handoff_view_slack,$(CHECK_VIEWS),$(HANDOFF_WORK)/check_wrapper)
	@tclsh flow/handoff/compare.tcl $(HANDOFF_WORK)/check_wrapper $(SIGNOFF_DIR)/$(TOP_SIGNOFF) $(HANDOFF)/pfc_top/pfc_top.def \
	  $(HANDOFF_WORK)/check_wrapper/wrapper_pfc_top.rpt | sed 's/^/  /'

# PINS OF THE GRADE'S ABSTRACT
# A grade must drop into release 1.1's place, so its top abstract must give
# every pin, supplies included, release 1.1's name, direction, use, layers
# and shapes. The reference is release 1.1's top abstract in build/handoff,
# which make handoff writes.
PINS_REFERENCE ?= build/handoff/pfc_top/pfc_top.lef
PINS_ABSTRACT  ?= build/fast/handoff/pfc_top/pfc_top.lef
PINS_REPORT    ?= $(HANDOFF_WORK)/abstract_pins.rpt
abstract_pins_check = tclsh flow/handoff/abstract_pins.tcl $(1) $(2) $(3) | sed 's/^/  /'

abstract-pins:
	@mkdir -p $(dir $(PINS_REPORT))
	@$(call abstract_pins_check,$(PINS_REFERENCE),$(PINS_ABSTRACT),$(PINS_REPORT))

# Release 1.1 hands off the patched top, the grade its own two levels into
# build/fast/handoff, and release 1.4 the counter change's top beside release
# 1.1's partition into build/meco/handoff, with the spare list, a dont_touch
# file for the spares, the changed masks and the base's layout. Release 1.0's
# top and release 1.3's derivative (handoff-rect) stay available. With GRADE
# set, handoff hands off that product alone.
HANDOFF_MECO := GRADE=rect TOP_BUILD=$(MECO) TOP_SIGNOFF=pfc_top_meco HANDOFF=$(MECO)/handoff \
                HANDOFF_WORK=$(MECO)/handoff_work CHECK_SETTINGS=flow/check/release_1.4_settings.tcl \
                HANDOFF_EXTRAS=handoff-meco-extras

handoff-meco-extras:
	@mkdir -p $(HANDOFF)/base
	@cp $(BASE)/final/pfc_top.def $(BASE)/final/pfc_top.gds $(HANDOFF)/base/
	@python3 flow/meco/masks.py $(BASE)/final/pfc_top.def $(MECO)/final/pfc_top.def $(HANDOFF)/pfc_top/pfc_top_masks.rpt \
	  | sed 's/^/  /'
	@awk -F '\t' 'NR == FNR { if (FNR > 1) used[$$3] = $$1; next } \
	  FNR == 1 { print $$0 "\tused_by"; next } { print $$0 "\t" ($$1 in used ? used[$$1] : "-") }' \
	  $(MECO)/patch/gates.tsv $(BASE)/add/spares.tsv > $(HANDOFF)/pfc_top/pfc_top_spares.tsv
	@{ echo "# Spare and tie cells of the top, which the DEF and the netlist do not mark."; \
	  echo "set_dont_touch [get_cells {spare_c*}]"; } > $(HANDOFF)/pfc_top/pfc_top_spares.sdc
	@echo "  $$(( $$(wc -l < $(HANDOFF)/pfc_top/pfc_top_spares.tsv) - 1 )) spare and tie cells listed, $$(( $$(wc -l < $(MECO)/patch/gates.tsv) - 1 )) in use"
ifeq ($(GRADE),)
handoff: $(ECO)/final/pfc_top.gds
	@$(MAKE) --no-print-directory TOP_BUILD=$(ECO) TOP_SIGNOFF=pfc_top_eco handoff-views
	@$(MAKE) --no-print-directory GRADE=fast handoff-views
	@$(MAKE) --no-print-directory handoff-meco

handoff-rect:
	@$(MAKE) --no-print-directory GRADE=rect handoff-views

handoff-meco:
	@$(MAKE) --no-print-directory $(HANDOFF_MECO) handoff-views

handoff-1.0:
	@$(MAKE) --no-print-directory handoff-views
else
handoff: handoff-views
endif

.PHONY: handoff handoff-1.0 handoff-rect handoff-meco handoff-meco-extras handoff-views handoff-check-sdc handoff-check-abstract handoff-check-wrapper abstract-pins

# CI
# Every step runs and reports. A step whose input step failed is marked
# failed without running again. The steps in CI_FIRST run alone before the
# others, which then start longest first, four at a time.
CI_FIRST := grade-designs
CI_STEPS := grade-designs bench-pfc_top_eco bench-pfc_top bench-pfc_part bench-pfc_top_meco xcheck \
            place-pfc_part check-pfc_part equiv-pfc_part early-pfc_part early-pfc_top design-pfc_part_fast \
            design-pfc_top_fast fast-place-pfc_part fast-check-pfc_part fast-early-pfc_part fast-early-pfc_top \
            design-pfc_top_rect design-pfc_top_base
CI_NEEDS_check-pfc_part := place-pfc_part
CI_NEEDS_equiv-pfc_part := place-pfc_part
CI_NEEDS_early-pfc_part := place-pfc_part

# The grade's steps and the patched tops' benches share the patched sources,
# which one step writes before any of them starts.
CI_NEEDS_bench-pfc_top_eco   := grade-designs
CI_NEEDS_design-pfc_part_fast := grade-designs
CI_NEEDS_design-pfc_top_fast  := grade-designs
CI_NEEDS_fast-place-pfc_part  := grade-designs
CI_NEEDS_fast-check-pfc_part  := fast-place-pfc_part
CI_NEEDS_fast-early-pfc_part  := fast-place-pfc_part
CI_NEEDS_fast-early-pfc_top   := grade-designs
CI_NEEDS_design-pfc_top_rect  := grade-designs
CI_NEEDS_design-pfc_top_base  := grade-designs
CI_NEEDS_bench-pfc_top_meco   := grade-designs

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory $(addprefix ci-,$(CI_FIRST)) || true
	@$(MAKE) --no-print-directory -k -j4 $(addprefix ci-,$(filter-out $(CI_FIRST),$(CI_STEPS))) || true
	@passed=$$(ls $(BUILD)/ci/*.pass 2>/dev/null | wc -l); \
	failed=$$(ls $(BUILD)/ci/*.fail 2>/dev/null | wc -l); \
	for step in $(CI_STEPS); do \
	  if [ -f $(BUILD)/ci/$$step.pass ]; then echo "  pass  $$step"; else echo "  FAIL  $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

ci-%:
	@for need in $(CI_NEEDS_$*); do \
	  if [ ! -f $(BUILD)/ci/$$need.pass ]; then \
	    echo "FAIL $* (needs $$need)"; touch $(BUILD)/ci/$*.fail; exit 0; \
	  fi; \
	done; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(BUILD)/ci/$*.log 2>&1; then \
	  touch $(BUILD)/ci/$*.pass; echo "pass $* ($$(( $$(date +%s) - start )) s)"; \
	else \
	  touch $(BUILD)/ci/$*.fail; echo "FAIL $* ($$(( $$(date +%s) - start )) s)"; \
	  tail -25 $(BUILD)/ci/$*.log | sed 's/^/    /'; \
	fi

# A step waits for the steps that it needs, except those in CI_FIRST, which
# have run already; ci-% still fails it if one of them failed.
$(foreach step,$(CI_STEPS),$(eval ci-$(step): $(addprefix ci-,$(filter-out $(CI_FIRST),$(CI_NEEDS_$(step))))))

.PHONY: ci
