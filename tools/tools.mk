# Tools of the flow, with their fixed options

# Thread counts are pinned so that runs repeat
FLOW_THREADS := 8
TOOL_THREADS := 4

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
SIGNOFF := signoff

SYNTH_RUN = $(SYNTH) tools/synthesis.tcl
PNR_RUN   = $(PNR) -no_init -no_splash -exit -threads $(FLOW_THREADS)
SIM_RUN   = $(SIM) sim
# Extraction for timing: the open extractor that sign-off runs stands in for the router's,
# whose pieces of long wires read 10 to 40% faster than sign-off's (runs/correlation_1_4.rst)
EXTRACT_RUN := openroad -no_splash -no_init -threads 1 -exit
export EXTRACT_RUN
# Unit benches run one thread each, beside other jobs
SIM_UNIT_RUN = $(SIM) sim --threads 1
EQUIV_RUN = $(EQUIV) --config

# Equivalence of a netlist with the RTL, in functional mode.
# $(call equiv_check,TOP,RTL,NETLIST,FOLDER,LIBRARIES,STAGES)
# The checker refuses linked paths and inputs in its working folder, so
# FOLDER must be a real path and the inputs go one level below it. Scan is
# compared with scan_en held at 0, and the scan outputs are taken off both
# sides since the RTL leaves them tied.
define equiv_check
	case "$(4)" in /?*/equivalence) ;; *) echo "equiv_check: $(4) is not a real equivalence folder"; exit 1;; esac
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH) ref --threads $(TOOL_THREADS) --top $(1) $(addprefix --lib ,$(5)) -I rtl --remove-port scan_out \
		--findings $(4)/in/findings.txt -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1
	python3 -c 'import re,sys; text = open(sys.argv[1]).read(); \
		head, body = text.split(";", 1); \
		head = re.sub(r"\bscan_out\s*,\s*", "", head); \
		body = re.sub(r"output (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", body); \
		open(sys.argv[2], "w").write(head + ";" + body)' $(3) $(4)/in/net.v
	cp -r $(6) $(4)/in/stages
	{ echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1500"; } > $(4)/job.yaml
	cd $(4); status=0; $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1 || status=$$?; tail -4 eqcheck.log; exit $$status
endef
comma := ,

# Points at which two netlists of one design differ, registers paired by name:
# $(call equiv_points,TOP,GOLDEN,CANDIDATE,FOLDER,LIBRARIES,OUT)
# A difference is what is wanted here, so only exit 1 with a report goes on.
define equiv_points
	case "$(4)" in /?*/points) ;; *) echo "equiv_points: $(4) is not a real points folder"; exit 1;; esac
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/golden.v
	cp $(3) $(4)/in/candidate.v
	cd $(4); status=0; $(EQUIV) in/golden.v in/candidate.v --top $(1) $(addprefix --lib ,$(abspath $(5))) --paired --clock clk \
		--report report.json --log eqcheck_detail.log --threads $(TOOL_THREADS) --wall 1500 > eqcheck.log 2>&1 || status=$$?; \
	tail -12 eqcheck.log; \
	[ $$status -eq 1 ] || { echo "equiv_points: the checker ended with exit $$status, not with a difference"; exit 1; }
	python3 tools/equiv_points.py $(4)/report.json $(6)
endef
