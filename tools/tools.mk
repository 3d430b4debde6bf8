GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
VERILATOR ?= verilator

# on failure a step prints the end of its log, so that CI shows the cause
show_log = { tail -n 40 $(1); echo "see $(1)"; exit 1; }

# $(call synth,SCRIPT,LOG): run a synthesis script
synth = $(GATESYN) $(1) </dev/null >$(2) 2>&1 || $(call show_log,$(2))

# $(call pnr,SCRIPT,LOG): run a Tcl script of OpenROAD commands in the router, pinned to $(LAYOUT_THREADS) threads
pnr = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) $(1) </dev/null >$(2) 2>&1 || $(call show_log,$(2))

# $(call pnr_check,LOG): fail on an error, an unconstrained endpoint, or a constraint whose objects are not found
# (instance, clock, library cell or pin, library, net, pin, port) or that names nothing
pnr_messages := STA-0349|STA-0351|STA-0354|STA-0355|STA-0359|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473|STA-9730
pnr_check = ! grep -E '\[(WARNING ($(pnr_messages))|ERROR [A-Z]+-[0-9]+)\]|unconstrained endpoint' $(1)

# $(call sim,TOP,FILE_LIST,PLUSARGS,LOG): a four-state simulation, failing on $$error or an assertion
sim = $(POPPY) sim --top $(1) -f $(2) --threads $(THREADS) $(3) </dev/null >$(4) 2>&1 || $(call show_log,$(4))

# $(call sim_run,TOP,FILE_LIST,PLUSARGS,LOG): the same simulation, whose exit code alone tells, for runs that must fail
sim_run = $(POPPY) sim --top $(1) -f $(2) --threads $(THREADS) $(3) </dev/null >$(4) 2>&1

# $(call gate_sim,TOP,FILE_LIST,LOG): a four-state simulation of a netlist on the kit's cell models, with their
# timing paths and checks off
gate_sim_run = $(POPPY) sim --top $(1) -f $(2) --threads $(THREADS) -nospecify </dev/null >$(3) 2>&1
gate_sim = $(call gate_sim_run,$(1),$(2),$(3)) || $(call show_log,$(3))

# $(call verilate,TOP,FILE_LIST,FOLDER,LOG): the bench built as sign-off builds it
verilate = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -f $(2) \
	--Mdir $(3) -o $(1) -j $(THREADS) </dev/null >$(4) 2>&1 || $(call show_log,$(4))

# $(call lint,FILE_LIST,MODELS,LOG): hand-written RTL rules and the top's ports; MODELS are the macros' models and the kit cells that the RTL places
lint_ports := i:clk i:rst_n i:reg_clk i:reg_rst_n \
	i:disp_valid:4 i:disp_class:8 i:disp_single:4 i:disp_func:40 i:disp_dst_valid:4 i:disp_dst:32 \
	i:disp_src0_valid:4 i:disp_src0:32 i:disp_src1_valid:4 i:disp_src1:32 i:disp_imm:80 i:disp_rob:32 i:disp_lsq:24 \
	o:disp_credit:3 o:iss_valid:4 o:iss_func:40 o:iss_dst_valid:4 o:iss_dst:32 o:iss_src0_valid:4 o:iss_src0:32 \
	o:iss_src1_valid:4 o:iss_src1:32 o:iss_imm:80 o:iss_rob:32 o:iss_lsq:24 \
	i:alu_tag_valid:2 i:alu_tag:16 i:fp_tag_valid i:fp_tag:8 i:ld_tag_valid i:ld_tag:8 i:flush_valid i:flush_rob:8 \
	i:reg_req i:reg_we i:reg_addr:4 i:reg_wdata:32 o:reg_ack o:reg_rdata:32 i:scan_en i:scan_in:8 o:scan_out:8
lint = $(GATESYN) lint --rules chip --portable --no-async --rising-only --no-three-state \
	--top $(TOP) --ports '$(lint_ports)' $(foreach model,$(2),--ours $(model)) --empty-blackboxes --gate ICGx1_ASAP7_75t_R \
	--clock clk --reset rst_n -f $(1) </dev/null >$(3) 2>&1 || $(call show_log,$(3))

# $(call equiv,NETLIST,FOLDER,LOG[,SYNTH_FOLDER,RTL]): the netlist against the RTL, scan held off, macros compared
# at their pins; a patched copy names its own synthesis folder and RTL
equiv = $(PYTHON) tools/equiv.py --top $(TOP) --netlist $(1) --folder $(2) --stages $(or $(4),$(SYNTH_DIR))/stages \
	--libs '$(SYNTH_LIBS)' --rtl '$(or $(5),$(RTL))' --models '$(MACRO_MODELS)' --threads $(THREADS) \
	--gatesyn $(GATESYN) --eqcheck $(EQCHECK) </dev/null >$(3) 2>&1 || $(call show_log,$(3))

# $(call equiv_run,NETLIST,FOLDER,LOG[,SYNTH_FOLDER,RTL]): the same proof, whose exit code alone tells, for proofs that must fail
equiv_run = $(PYTHON) tools/equiv.py --top $(TOP) --netlist $(1) --folder $(2) --stages $(or $(4),$(SYNTH_DIR))/stages \
	--libs '$(SYNTH_LIBS)' --rtl '$(or $(5),$(RTL))' --models '$(MACRO_MODELS)' --threads $(THREADS) \
	--gatesyn $(GATESYN) --eqcheck $(EQCHECK) </dev/null >$(3) 2>&1

# $(call equiv_netlists,GOLDEN,CANDIDATE,FOLDER,LOG): two netlists of the layout, register by register, with the scan
# chains live; the checker refuses paths through links and inputs in its own folder, so it runs in the real folder
equiv_netlists = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/golden.v && cp $(2) $(3)/in/candidate.v && \
	libs="$$(for lib in $(SYNTH_LIBS); do printf -- '--lib %s ' "$$(realpath $$lib)"; done)" && cd "$$(realpath $(3))" && \
	$(EQCHECK) in/golden.v in/candidate.v --top $(TOP) $$libs --paired --clock clk --clock reg_clk \
	--threads $(THREADS) --wall 1500 --report report.json --log eqcheck.log </dev/null >$(abspath $(4)) 2>&1

# the machine's own tools, which no package manager serves
tool_commands = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) $(VERILATOR) openroad signoff

.PHONY: check-tools
check-tools:
	@for tool in $(tool_commands); do command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; done

# the tree builder spends skew on timing unless bounded
export CTS_ARGS ?= -max_skew 30
