# Timing ECO rounds on the routed levels

# The round times the 1.0 GHz revision whatever the base was built at.
ECO_PERIOD_PS = 1000

eco_dir = build/$1/eco
# Setup margin of a round, 10 ps unless the level sets its own
# The top's round, with the partitions as views, read the input path from
# tx_tready to u_tx_out.skid_select at +13.0 ps with a margin of 10 ps, and
# the flat timing across the hierarchy (make measure-flat-eco) read it at
# -1.0 ps (runs/056). The top's round repairs to 25 ps.
ECO_SETUP_MARGIN_PS = 10
ECO_SETUP_MARGIN_PS_txg_top = 25
eco_margin = $(or $(ECO_SETUP_MARGIN_PS_$1),$(ECO_SETUP_MARGIN_PS))
eco_settings = $(call layout_settings,$1) eco_period=$(ECO_PERIOD_PS) holds=$(HOLDS_$1) setup_margin=$(call eco_margin,$1)

# One round on the routed database
eco_inputs = $(final_dir)/$1.odb $(final_dir)/$1.ss.spef $(final_dir)/$1.ff.spef $(SDC_$1) \
	eco/eco.tcl tools/pnr_hooks.tcl $(call layout_scripts,$1) $(call block_views,$1)
eco_run = mkdir -p $(eco_dir) && LEVEL=$1 FINAL_DB=$(final_dir)/$1.odb SPEF_SS=$(final_dir)/$1.ss.spef SPEF_FF=$(final_dir)/$1.ff.spef \
	SDC=constraints/$1.func.sdc ECO_DIR=$(eco_dir) CORE_PERIOD_PS=$(ECO_PERIOD_PS) CASE_HOLDS='$(HOLDS_$1)' \
	ECO_SETUP_MARGIN_PS=$(call eco_margin,$1) \
	$(call timed,$(eco_dir)) $(PNR) -threads $(PNR_THREADS) -exit eco/eco.tcl 2>&1 | tee $(eco_dir)/eco.log

build/%/eco/inputs.sha256: build/%/route/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call eco_inputs,$*),$(call eco_settings,$*),$(call eco_run,$*))

# GDS of the round, with the partitions' own rounds at the top
# The partitions' SRAMs have abstracts only, so their LEFs are listed too.
eco_macro_lefs = $(foreach macro,$(call final_srams,$1),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach block,$(BLACKBOXES_$1),build/$(block)/eco/views/$(block).lef)
eco_macro_gds = $(foreach block,$(BLACKBOXES_$1),build/$(block)/eco/$(block).gds)
eco_gds_inputs = $(eco_dir)/$1.def flow/finish.py $(call eco_macro_lefs,$1) $(call eco_macro_gds,$1)
eco_gds_run = $(PYTHON_EXE) flow/finish.py --def $(eco_dir)/$1.def --top $1 --platform $(PLATFORM_DIR) \
	$(foreach lef,$(call eco_macro_lefs,$1),--macro-lef $(lef)) $(foreach gds,$(call eco_macro_gds,$1),--macro-gds $(gds)) \
	--output $(eco_dir)/$1.gds 2>&1 | tee $(eco_dir)/finish.log

build/%/eco/gds.sha256: build/%/eco/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call eco_gds_inputs,$*),platform=$(PLATFORM_DIR),$(call eco_gds_run,$*))

build/txg_top/eco/gds.sha256: $(foreach block,$(BLACKBOXES_txg_top),build/$(block)/eco/gds.sha256 build/$(block)/eco/views/inputs.sha256)

# Abstract and timing views of the round, a corner a session
eco_views_dir = $(eco_dir)/views
eco_views_inputs = $(eco_dir)/$1.odb $(foreach corner,$(VIEW_CORNERS),$(eco_dir)/$1.$(call lower,$(corner)).spef) \
	$(SDC_$1) flow/views.tcl $(call layout_scripts,$1) $(call block_libs,$1,eco/views)
eco_views_corner = LEVEL=$1 CORNER=$2 FINAL_DB=$(eco_dir)/$1.odb SPEF=$(eco_dir)/$1.$(call lower,$2).spef \
	STAGE_DIR=$(eco_views_dir) CORE_PERIOD_PS=$(ECO_PERIOD_PS) BLOCK_VIEWS=eco/views \
	$(PNR) -threads $(PNR_THREADS) -exit flow/views.tcl 2>&1 | tee $(eco_views_dir)/views_$(call lower,$2).log
eco_views_run = mkdir -p $(eco_views_dir) $(foreach corner,$(VIEW_CORNERS),&& $(call eco_views_corner,$1,$(corner)))

build/%/eco/views/inputs.sha256: build/%/eco/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call eco_views_inputs,$*),$(call eco_settings,$*),$(call eco_views_run,$*))

build/txg_top/eco/views/inputs.sha256: $(foreach block,$(BLACKBOXES_txg_top),build/$(block)/eco/views/inputs.sha256)

# Equivalence of the round's netlist with the frozen one
eco_equiv_dir = $(eco_dir)/equiv
eco_equiv_inputs = $(final_dir)/$1.v $(eco_dir)/$1.v
eco_equiv_run = mkdir -p $(eco_equiv_dir) && $(call netlist_equiv_run,$1,$(final_dir)/$1.v,$(eco_dir)/$1.v,$(eco_equiv_dir))

build/%/eco/equiv/inputs.sha256: build/%/eco/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call eco_equiv_inputs,$*),$(EQUIV_VERSION),$(call eco_equiv_run,$*))

# Record of the round
build/%/eco/record.txt: build/%/eco/inputs.sha256 build/%/eco/gds.sha256 build/%/eco/views/inputs.sha256 build/%/eco/equiv/inputs.sha256 FORCE
	@{ echo "level $*"; echo "period_ps $(ECO_PERIOD_PS)"; \
	  for step in start final; do sed "s/^/$${step}_/" $(call eco_dir,$*)/$${step}_timing.txt; done; \
	  cat $(call eco_dir,$*)/changes.txt; \
	  echo "equivalence $$(grep -m 1 -E '^[A-Z]{4,}' $(call eco_dir,$*)/equiv/equiv.log)"; \
	  if cmp -s $(call eco_dir,$*)/$*.def $(call final_dir,$*)/$*.def; then echo "layout_equal_to_base yes"; \
	  else echo "layout_equal_to_base no"; fi; } > $@
	@echo "eco: record of $*" && cat $@

.PHONY: eco eco-records

eco: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/eco/record.txt)

# Committed copies of the rounds' records
# These files are generated: rerun this target after a round changes.
eco/records/%.txt: build/%/eco/record.txt
	@mkdir -p eco/records
	@{ echo "# Record of the 1.0 GHz timing ECO round of $*"; \
	  echo "# generated by make eco-records from build/$*/eco/record.txt"; \
	  cat $<; } > $@
	@echo "eco: wrote $@"

eco-records: $(foreach level,$(LAYOUT_LEVEL),eco/records/$(level).txt)
