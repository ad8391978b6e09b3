# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION = gatesyn --version
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
SYNTH_SDC_DIRS := /opt/signoff build/grade

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR = laypnr -exit
PNR_VERSION = laypnr -version

# SIMULATION
SIM_TOOL := poppy
SIM = poppy sim
SIM_VERSION = poppy --version

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_VERSION = eqcheck --version
EQUIV_REF = gatesyn ref
EQUIV_TEMPLATE := tools/eqcheck_lane.yaml

# Writes the reference of $(1) from file list $(2) without the ports $(3) into folder $(4)
define equiv_reference
	mkdir -p $(4)/in
	$(EQUIV_REF) --top $(1) --lib $(SLOW_CELL_LIB) $(foreach lib,$(SLOW_MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(3),--remove-port $(port)) -o $(4)/in/ref.v --findings $(4)/in/ref.findings -f $(2)
endef

# Runs the job in folder $(1); eqcheck refuses a path through a link, so the real path is given
define equiv_run
	cd $$(realpath $(1)) && eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; echo "eqcheck exit $$status"; exit $$status
endef

# Commands that CI checks for before it starts
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# GATE-LEVEL SIMULATION
# Four-state and untimed, so a netlist starts from X with the kit's cell models
GATE_SIM_OPTIONS = -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS)
GATE_SIM_SECONDS := 900

# Runs the file list $(1) with the top module $(2), its output into $(3); a run that times out fails
gate_sim = timeout $(GATE_SIM_SECONDS) $(SIM) $(GATE_SIM_OPTIONS) -f $(1) --top $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)
