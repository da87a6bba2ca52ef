# synthesis: gatesyn
# place and route: laypnr
# equivalence: eqcheck
# simulation: poppy

GATESYN := gatesyn
LAYPNR := laypnr -no_init -no_splash -threads $(THREADS)
EQCHECK := eqcheck
POPPY := poppy

# the layout fails on these: a constraint that matches nothing, or check_setup findings
LAYOUT_FAULTS := STA-0349|STA-0363|STA-0366|STA-0471|unconstrained endpoints|missing set_input_delay|missing set_output_delay|unclocked register

# $(call synthesize,FOLDER,LANES,SDC_FILES)
define synthesize
	env SYNTH_DIR=$(1) LANES=$(2) RTL_FILES='$(RTL_FILES)' SDC_FILES='$(3)' THREADS=$(THREADS) \
	    $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(1)/synth.log
endef

# $(call layout,SCRIPT,VARIABLES,LOG)
define layout
	env $(2) SDC_FILES='$(FLOW_SDC)' BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
	    $(LAYPNR) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	! grep -E '$(LAYOUT_FAULTS)' $(3)
endef

# after the tree, check_setup findings are judged by sign-off, and the reports
# name unread inputs among unconstrained endpoints
LATE_FAULTS := STA-0349|STA-0363|STA-0366|STA-0471

# $(call layout_late,SCRIPT,VARIABLES,LOG)
define layout_late
	env $(2) SDC_FILES='$(FLOW_SDC)' BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
	    $(LAYPNR) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	! grep -E '$(LATE_FAULTS)' $(3)
endef

# $(call write_netlist,DATABASE,NETLIST)
define write_netlist
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2:.v=.tcl)
	$(LAYPNR) -exit $(2:.v=.tcl) > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }
endef

# inputs of every proof, for the stamps
PROVE_INPUTS := tools/eqcheck_job.tcl tools/tools.mk

# $(call prove,FOLDER,NETLIST,HINTS,LANES): the netlist against the RTL
define prove
	tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) $(4) $(RTL_FILES)
	cd $$(readlink -f $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h 'Verdict' $(1)/run.log | sed 's/^.*Verdict/Verdict/'
endef

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)
