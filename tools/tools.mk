# Tool commands and the rules that run them

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Synthesis
SYNTH = gatesyn
SYNTH_THREADS = 4
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)

# Equivalence
EQUIV = eqcheck
EQUIV_REF = gatesyn
EQUIV_SCRIPT = tools/equiv.py
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# Place and route, simulation
PNR = laypnr
SIM = poppy sim

# Synthesis of one level
# The run copies its RTL into the output folder, so that the equivalence
# check reads exactly the text that was synthesized.
synth_dir = build/$1/synth
synth_inputs = $(RTL_$1) $(SDC_$1) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl
synth_settings = $(SYNTH_VERSION) platform=$(PLATFORM_DIR) period=$(CORE_PERIOD_PS) macros=$(MACROS_$1) boxes=$(BLACKBOXES_$1) async=$(ASYNC_FLOPS_$1)
synth_sources = $(addprefix $(synth_dir)/rtl/,$(notdir $(RTL_$1)))
synth_run = rm -rf $(synth_dir)/rtl && mkdir -p $(synth_dir)/rtl && cp $(RTL_$1) $(synth_dir)/rtl/ && \
	printf '%s\n' $(call synth_sources,$1) > $(synth_dir)/files.f && \
	CORE_PERIOD_PS=$(CORE_PERIOD_PS) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_ASYNC_FLOPS=$(if $(ASYNC_FLOPS_$1),1,0) \
	$(SYNTH) $(SYNTH_SCRIPT) $1 $(synth_dir)/files.f constraints/$1.func.sdc $(synth_dir) \
	'$(MACROS_$1)' '$(BLACKBOXES_$1)' 2>&1 | tee $(synth_dir)/synth.log

build/%/synth/inputs.sha256: FORCE
	@$(call when_changed,$@,$(call synth_inputs,$*),$(call synth_settings,$*),$(call synth_run,$*))

# Equivalence of one level
equiv_dir = build/$1/equiv
equiv_inputs = $(call synth_sources,$1) $(synth_dir)/$1.v $(synth_dir)/stages/hints.lec $(EQUIV_SCRIPT)
equiv_settings = $(EQUIV_VERSION) $(SYNTH_VERSION) platform=$(PLATFORM_DIR) macros=$(MACROS_$1) boxes=$(BLACKBOXES_$1) clocks=$(CLOCKS_$1) holds=$(HOLDS_$1)
equiv_run = EQUIV='$(EQUIV)' EQUIV_REF='$(EQUIV_REF)' python3 $(EQUIV_SCRIPT) \
	--top $1 --files $(synth_dir)/files.f --netlist $(synth_dir)/$1.v --stages $(synth_dir)/stages \
	--work $(equiv_dir) --threads $(SYNTH_THREADS) \
	$(foreach m,$(MACROS_$1),--macro $m) $(foreach b,$(BLACKBOXES_$1),--blackbox $b) \
	$(foreach c,$(CLOCKS_$1),--clock $c) $(foreach h,$(HOLDS_$1),--hold $h) 2>&1 | tee $(equiv_dir)/equiv.log

build/%/equiv/inputs.sha256: build/%/synth/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call equiv_inputs,$*),$(call equiv_settings,$*),$(call equiv_run,$*))

# Equivalence of a placed level, scan held off
# The placed netlist has scan flops and stitched chains, so scan_out is
# driven only by the netlist and is taken off both sides.
equiv_placed_dir = build/$1/equiv_placed
equiv_placed_run = mkdir -p $(equiv_placed_dir) && EQUIV='$(EQUIV)' EQUIV_REF='$(EQUIV_REF)' python3 $(EQUIV_SCRIPT) \
	--top $1 --files $(synth_dir)/files.f --netlist build/$1/place/placed.v --stages $(synth_dir)/stages \
	--work $(equiv_placed_dir) --threads $(SYNTH_THREADS) --remove-port scan_out \
	$(foreach m,$(MACROS_$1),--macro $m) $(foreach b,$(BLACKBOXES_$1),--blackbox $b) \
	$(foreach c,$(CLOCKS_$1),--clock $c) $(foreach h,$(HOLDS_$1),--hold $h) 2>&1 | tee $(equiv_placed_dir)/equiv.log

build/%/equiv_placed/inputs.sha256: build/%/place/inputs.sha256 FORCE
	@$(call when_changed,$@,build/$*/place/placed.v $(EQUIV_SCRIPT),$(call equiv_settings,$*),$(call equiv_placed_run,$*))

# Equivalence of two netlists of one level, register by register
# The layout keeps every register's name, so the check pairs them one to one
# and holds no input: the scan chains are compared too. Hardened blocks are
# compared at their pins. The check runs in its own folder, so every
# library is given by its real path, and a missing one by a name that fails.
netlist_equiv_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(MACROS_$1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	$(foreach block,$(BLACKBOXES_$1),build/$(block)/views/$(block)_ss.lib)
netlist_equiv_run = rm -rf $4/in && mkdir -p $4/in && cp $2 $4/in/golden.v && cp $3 $4/in/candidate.v && \
	( cd "$$(realpath $4)" && $(EQUIV) in/golden.v in/candidate.v --top $1 --paired \
	$(foreach lib,$(call netlist_equiv_libs,$1),--lib $(or $(realpath $(lib)),missing-library:$(lib))) $(foreach clock,$(CLOCKS_$1),--clock $(clock)) \
	--threads $(SYNTH_THREADS) --wall 3600 --report report.json --log eqcheck.log 2>&1 | tee equiv.log )
