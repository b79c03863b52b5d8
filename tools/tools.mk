# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile names only the steps.

THREADS ?= 4
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call synthesize,FILE_LIST,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG,VARIABLES): one session per script; the variables
# name the databases and reports
layout = env $(3) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error|FAULT' $(2) | tail -20; exit 1; }

# $(call layout_status,SCRIPT,LOG,VARIABLES): the same, for a run that is
# expected to fail
layout_status = env $(3) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# $(call prove,WORK_DIR,NETLIST,HINTS): the netlist against the RTL with scan
# held off; the checker refuses linked paths and inputs in its own folder
define prove
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(DESIGN) $(foreach lib,$(KIT_LIBS),--lib $(lib)) --remove-port scan_out \
	-o $(1)/in/ref.v -f $(FILE_LIST) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }
python3 flow/drop_ports.py scan_out < $(2) > $(1)/in/net.v
cp -r $(3) $(1)/in/hints
sed -e 's|@LIBS@|$(foreach lib,$(KIT_LIBS),"$(lib)",)|; s|,]|]|' tools/eqcheck.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
endef

# $(call simulate,TOP,LOG,FILES,PARAMETERS,PLUSARGS): a four-state run from X
# with the cells' specify blocks off; PARAMETERS are NAME=VALUE pairs for the
# top, SIM_DEFINES are macros for every file (DUT names the block under test),
# and SIM_ERRORS matches the simulator's own error lines
SIM_LIMIT ?= 1800
SIM_ERRORS := ^(ERROR|FATAL):
SIM_DEFINES ?= DUT=$(DESIGN)
simulate = timeout $(SIM_LIMIT) poppy sim --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS) \
	$(foreach parameter,$(4),-G$(parameter)) $(foreach define,$(SIM_DEFINES),-D$(define)) $(3) $(5) > $(2) 2>&1
