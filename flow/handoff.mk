# Hand-off views of both revisions

# The base ships at 960 MHz from the final layouts, the revision at 1.0 GHz
# from the ECO rounds. Each level's set goes to build/handoff/REVISION/LEVEL,
# for the levels that LEVEL names (all three by default).
HANDOFF_MODES = func shift
handoff_source = $(if $(filter eco,$1),build/$2/eco,build/$2/final)
handoff_views = $(if $(filter eco,$1),build/$2/eco/views,build/$2/views)
handoff_period = $(if $(filter eco,$1),CORE_PERIOD_PS=$(ECO_PERIOD_PS),-u CORE_PERIOD_PS)
handoff_dir = build/handoff/$1/$2
handoff_macro_libs = $(foreach macro,$(MACROS_$2),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	$(foreach block,$(BLACKBOXES_$2),$(call handoff_views,$1,$(block))/$(block)_ss.lib)
handoff_sdc = mkdir -p $(call handoff_dir,$1,$2) && env $(call handoff_period,$1) LEVEL=$2 MODE=$3 \
	NETLIST=$(call handoff_source,$1,$2)/$2.v SPEF=$(call handoff_source,$1,$2)/$2.ss.spef \
	MACRO_LIBS="$(call handoff_macro_libs,$1,$2)" OUTPUT=$(call handoff_dir,$1,$2)/$2.$3.sdc \
	sta -no_splash -exit flow/handoff_sdc.tcl > $(call handoff_dir,$1,$2)/$2.$3.sdc.log 2>&1
handoff_level = $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$1,$2,$(mode)) &&) \
	python3 scripts/handoff.py --level $2 --revision $1 --source $(call handoff_source,$1,$2) \
	--views $(call handoff_views,$1,$2) --output $(call handoff_dir,$1,$2)

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco
	python3 scripts/handoff.py --manifest build/handoff $(foreach level,$(LAYOUT_LEVEL),--manifest-level $(level))

handoff-base: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/final/inputs.sha256 build/$(level)/views/inputs.sha256)
	$(foreach level,$(LAYOUT_LEVEL),$(call handoff_level,base,$(level)) &&) true

handoff-eco: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/eco/record.txt)
	$(foreach level,$(LAYOUT_LEVEL),$(call handoff_level,eco,$(level)) &&) true
