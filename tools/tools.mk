# SYNTHESIS
SYNTH         := gatesyn
SYNTH_THREADS := 4
SYNTH_EFFORT  := medium
SYNTH_SDC_DIR := /opt/signoff:constraints
SYNTH_RUN      = $(SYNTH) tools/synth.tcl

# Prints the summary of the synthesis log $(1): cells, registers, area and
# the estimate of the layout against the clock.
synth_summary  = grep -h -E "FLOW-040" $(1) || true

# PLACE AND ROUTE
# The constraints stage runs with --no-guess, so that an SDC query that
# matches nothing stops the flow. ORD-2011 and ORD-2056 only report kit cells
# that lack a view (the DFFHQN*V*X variants), which the flow never uses.
# STA-9764 also lists endpoints that only a set_max_delay times (the reset
# synchronizers' first stages); read_constraints in flow/load.tcl judges each
# listed endpoint itself and stops on any without a slack.
PNR         := laypnr
PNR_THREADS := 8
PNR_HOOKS   := $(wildcard tools/hooks/*.tcl)
PNR_ALLOW   := ORD-2011,ORD-2056,STA-9764

# Every session runs a hook, which loads the flow's steps from
# hooks/steps.tcl and then sources the script in STAGE_SCRIPT. $(1) names the
# hook, $(2) the script and $(3) any further options of the tool.
pnr_session    = STAGE_SCRIPT=$(2) $(PNR) -threads $(PNR_THREADS) -no_splash $(3) -exit tools/hooks/$(1).tcl
pnr_run        = $(call pnr_session,stage,$(1))
pnr_blocks_run = $(call pnr_session,blocks,$(1))
pnr_strict     = $(call pnr_session,strict,$(1),--no-guess --allow $(PNR_ALLOW))

# A hand-off SDC is read back the same way. At the top, the timer also notes
# that the partitions' timing views cannot tell when their pins switch
# together or are tied (STA-3792, STA-3793). That concerns the views, not
# the SDC, so it does not stop the read.
PNR_ALLOW_HANDOFF  := $(PNR_ALLOW),STA-3792,STA-3793
pnr_strict_handoff  = $(call pnr_session,strict,$(1),--no-guess --allow $(PNR_ALLOW_HANDOFF))

# SIMULATION
# Runs the file list $(1) with top module $(2) and plusargs $(3). The run
# exits 1 on $error, $fatal or a failed assertion.
SIM     := poppy
sim_run  = $(SIM) sim -f $(1) --top $(2) --seed 1 $(3)

# Four-state run of file list $(1) with top module $(2). Registers and
# memories start unknown, and the run exits 1 on $error or $fatal.
xcheck_run = $(SIM) sim -f $(1) --top $(2) --seed 1

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S  := 1800

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# Writes the RTL reference, a job and runs the proof in $(1), for level $(2)
# with netlist $(3). The checker refuses inputs in its working folder and
# paths through a link, so it runs in the real folder with its inputs one
# level down. Scan is held off and the scan outputs are left out of both
# designs.
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	  --remove-port $(SCAN_OUT_PORT) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_$(2)) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(3) $(1)/in/netlist.v
	cp -r $(BUILD)/$(2)/synth/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(CLOCKS_$(2))))]"; \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	tail -5 $(1)/equiv.log
endef
