# Tool commands

# Synthesis: gatesyn with the project's script, at the slow corner
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Place and route: laypnr, one flow stage a call, with a pinned thread count
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# Layout pictures: OpenROAD, since laypnr draws none
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS)

# Equivalence: the flow's last netlist against a reference written from the RTL.
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one folder below.
define EQUIV_RUN
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(MODULE) $(addprefix -G ,$(TOP_PARAMETERS)) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(RTL_FILES)
	python3 flow/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(MODULE)'" \
	    "verilog_design2_top: '$(MODULE)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(abspath $(lib))'))]" \
	    "mode: replace" \
	    "coarse_cells: true" \
	    "clock: [clk, hclk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1200" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml
endef

# Versions of the four tools
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Synthesis that writes its choices, or follows those of an earlier build (SYNTH_LIKE), into folder $(1)
SYNTH_LIKE_RUN = gatesyn --run-record $(1)/run.json tools/synth_like.tcl

# Router commands that the flow scripts call, an input of every stage that calls them
HOLD_REPAIR := tools/hold_repair.tcl
