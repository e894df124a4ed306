# ---------------------------------------------------------------------------
# equivalence.mk  Equivalence of the last netlist to the RTL
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQ_DIR      = $(realpath $(BUILD))/eq
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS     = $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
EQ_WALL    ?= 2400

.PHONY: equivalence

equivalence: $(EQ_NETLIST) $(RTL_FILES)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQ_DIR)/in/st
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/st']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_WALL)" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eq.log 2>&1; status=$$?; tail -2 eq.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status) for $(EQ_NETLIST)"; exit 1; fi; \
	  echo "equivalence: PASS for $(EQ_NETLIST)"
