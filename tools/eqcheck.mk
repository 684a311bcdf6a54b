# Equivalence of a netlist of the flow with the RTL

EQCHECK_EXE ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 2400

# Slow-corner libraries of every threshold flavour, as synthesis reads them, and the SRAM last
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQCHECK_LIB_DIR)/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(EQCHECK_LIB_DIR)/fakeregfile_128x64.lib

# eqcheck_proof LABEL,NETLIST,RTL,FOLDER,STAGES,FRESH,NAME_MAP
# Writes the reference of the RTL without scan_out, a copy of the netlist without scan_out, and the job
# from tools/eqcheck.yaml, then runs the proof with scan_en held at 0. Only exit 0 passes. With FRESH
# set, an RTL file newer than the netlist stops the proof before it starts.
# The checker refuses paths through a symbolic link and inputs in its own folder, so the job runs in
# the resolved folder (pwd -P) with every input one folder below it, in in/.
# NAME_MAP, a file of OLD NEW lines, renames cells of the netlist copy: a metal-only change keeps its spare
# flops' names, and the checker pairs registers by name before it searches.
# A reference that holds x (from unique case and the like) needs golden_x: dont_care, or the netlist
# would have to match every value of the x.
define eqcheck_proof
	@mkdir -p $(4)/in $(4)/out
	@set -u; \
	work=$$(cd $(4) && pwd -P); \
	rm -rf $$work/in/* $$work/out/*; \
	if [ ! -f "$(2)" ]; then echo "equivalence $(1): ERROR, no netlist $(2)"; exit 2; fi; \
	for file in $(3) $(EQCHECK_LIBERTY); do \
	  if [ ! -f "$$file" ]; then echo "equivalence $(1): ERROR, missing input $$file"; exit 2; fi; \
	done; \
	if [ -n "$(6)" ]; then for file in $(3); do \
	  if [ "$$file" -nt "$(2)" ]; then echo "equivalence $(1): ERROR, $$file is newer than $(2); rebuild the netlist"; exit 2; fi; \
	done; fi; \
	start=$$(date +%s); \
	$(SYNTH_EXE) ref --top eacc $(addprefix --lib ,$(EQCHECK_LIBERTY)) --remove-port scan_out \
	  --threads $(EQCHECK_THREADS) --findings $$work/in/ref.findings -o $$work/in/ref.v $(abspath $(3)) \
	  > $$work/out/ref.log 2>&1 || { echo "equivalence $(1): ERROR, no reference"; tail -20 $$work/out/ref.log; exit 2; }; \
	perl -0pe 's/^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)/$$1wire$$2/m; s/(module\s+eacc\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se' \
	  $(2) > $$work/in/netlist.v; \
	if grep -q '^\s*output.*\bscan_out\b' $$work/in/netlist.v; then echo "equivalence $(1): ERROR, scan_out left in the netlist copy"; exit 2; fi; \
	if [ -n "$(7)" ]; then \
	  python3 scripts/rename_instances.py $$work/in/netlist.v $(7) > $$work/out/rename.log 2>&1 \
	    || { echo "equivalence $(1): ERROR, the name map $(7) does not fit"; cat $$work/out/rename.log; exit 2; }; \
	fi; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then golden_x=dont_care; fi; \
	hints=; \
	if [ -n "$(5)" ] && [ -d "$(5)" ]; then cp -r $(5) $$work/in/stages; hints="hints: ['in/stages']"; fi; \
	liberty=$$(printf "'%s', " $(EQCHECK_LIBERTY) | sed 's/, $$//'); \
	sed -e "s|@NETLIST@|netlist.v|" -e "s|@LIBERTY@|$$liberty|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
	  tools/eqcheck.yaml > $$work/job.yaml; \
	echo "equivalence $(1): $(2) against the RTL ($(words $(3)) files) in $$work, golden_x $$golden_x"; \
	( cd $$work && $(EQCHECK_EXE) --config job.yaml > out/run.log 2>&1 ); \
	code=$$?; \
	grep -E 'Verdict|diagnosis' $$work/out/run.log | cut -c1-400 | tail -8; \
	echo "equivalence $(1): exit $$code after $$(( $$(date +%s) - start )) s, log $$work/out/run.log"; \
	exit $$code
endef
