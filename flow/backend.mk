# Back-end stages

PYTHON_EXE ?= python3
VIEW_CORNERS = SS TT FF

timed = /usr/bin/time -v -o $1/resources.txt

# Clock tree, SRAM taps and timing repair of one level
# A level that lists further modes gets their hold repaired after the tree,
# each in a session of its own.
HOLD_MODES_txg_top = shift
cts_dir = build/$1/cts
cts_inputs = build/$1/place/placed.odb $(SDC_$1) flow/cts.tcl $(call layout_scripts,$1) $(call block_views,$1) $(if $(BLACKBOXES_$1),flow/trunk.tcl) \
	$(if $(HOLD_MODES_$1),flow/hold_mode.tcl $(foreach mode,$(HOLD_MODES_$1),constraints/$1.$(mode).sdc))
hold_mode_run = && LEVEL=$1 MODE=$2 STAGE_DIR=$(cts_dir) $(PNR) -threads $(PNR_THREADS) -exit flow/hold_mode.tcl 2>&1 | tee $(cts_dir)/hold_$2.log
cts_run = mkdir -p $(cts_dir) && LEVEL=$1 PLACED_DB=build/$1/place/placed.odb SDC=constraints/$1.func.sdc STAGE_DIR=$(cts_dir) \
	$(call timed,$(cts_dir)) $(PNR) -threads $(PNR_THREADS) -exit flow/cts.tcl 2>&1 | tee $(cts_dir)/cts.log \
	$(foreach mode,$(HOLD_MODES_$1),$(call hold_mode_run,$1,$(mode)))

build/%/cts/inputs.sha256: build/%/place/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call cts_inputs,$*),$(call layout_settings,$*),$(call cts_run,$*))

# Global and detailed routing, fill, the final netlist and parasitics
route_dir = build/$1/route
final_dir = build/$1/final
route_inputs = $(cts_dir)/cts.odb $(SDC_$1) flow/route.tcl $(call layout_scripts,$1) $(call block_views,$1)
route_run = mkdir -p $(route_dir) $(final_dir) && LEVEL=$1 CTS_DB=$(cts_dir)/cts.odb SDC=constraints/$1.func.sdc \
	STAGE_DIR=$(route_dir) FINAL_DIR=$(final_dir) CASE_HOLDS='$(HOLDS_$1)' \
	$(call timed,$(route_dir)) $(PNR) -threads $(PNR_THREADS) -exit flow/route.tcl 2>&1 | tee $(route_dir)/route.log

build/%/route/inputs.sha256: build/%/cts/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call route_inputs,$*),$(call layout_settings,$*) holds=$(HOLDS_$*),$(call route_run,$*))

# GDS of the routed level, with the partitions' own GDS at the top
# The partitions' GDS bring their SRAMs along, which have abstracts only.
final_srams = $(sort $(MACROS_$1) $(foreach block,$(BLACKBOXES_$1),$(MACROS_$(block))))
final_macro_lefs = $(foreach macro,$(call final_srams,$1),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach block,$(BLACKBOXES_$1),build/$(block)/views/$(block).lef)
final_macro_gds = $(foreach block,$(BLACKBOXES_$1),build/$(block)/final/$(block).gds)
final_inputs = $(final_dir)/$1.def flow/finish.py $(call final_macro_lefs,$1) $(call final_macro_gds,$1)
final_run = $(PYTHON_EXE) flow/finish.py --def $(final_dir)/$1.def --top $1 --platform $(PLATFORM_DIR) \
	$(foreach lef,$(call final_macro_lefs,$1),--macro-lef $(lef)) $(foreach gds,$(call final_macro_gds,$1),--macro-gds $(gds)) \
	--output $(final_dir)/$1.gds 2>&1 | tee $(final_dir)/finish.log

build/%/final/inputs.sha256: build/%/route/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call final_inputs,$*),platform=$(PLATFORM_DIR),$(call final_run,$*))

# The top streams the partitions' GDS and abstracts.
build/txg_top/final/inputs.sha256: $(foreach block,$(BLACKBOXES_txg_top),build/$(block)/final/inputs.sha256 build/$(block)/views/inputs.sha256)

# Abstract and one timing view a corner, each corner in a session of its own
views_dir = build/$1/views
block_libs = $(foreach block,$(BLACKBOXES_$1),$(foreach corner,$(VIEW_CORNERS),build/$(block)/$2/$(block)_$(call lower,$(corner)).lib))
views_inputs = $(final_dir)/$1.odb $(foreach corner,$(VIEW_CORNERS),$(final_dir)/$1.$(call lower,$(corner)).spef) \
	$(SDC_$1) flow/views.tcl $(call layout_scripts,$1) $(call block_libs,$1,views)
views_corner = LEVEL=$1 CORNER=$2 FINAL_DB=$(final_dir)/$1.odb SPEF=$(final_dir)/$1.$(call lower,$2).spef STAGE_DIR=$(views_dir) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/views.tcl 2>&1 | tee $(views_dir)/views_$(call lower,$2).log
views_run = mkdir -p $(views_dir) $(foreach corner,$(VIEW_CORNERS),&& $(call views_corner,$1,$(corner)))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$1)))

build/%/views/inputs.sha256: build/%/route/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call views_inputs,$*),$(call layout_settings,$*),$(call views_run,$*))

# The top's views are written for the hand-off, from the partitions' views.
build/txg_top/views/inputs.sha256: $(foreach block,$(BLACKBOXES_txg_top),build/$(block)/views/inputs.sha256)

PARTITIONS = $(filter txg_slice txg_req,$(LAYOUT_LEVEL))

.PHONY: cts route final views measure measure-flat

cts: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/cts/inputs.sha256)

route: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/route/inputs.sha256)

final: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/final/inputs.sha256)

views: $(foreach level,$(PARTITIONS),build/$(level)/views/inputs.sha256)

# Own measurements of the routed levels
UTILIZATION_txg_slice = 52
UTILIZATION_txg_req = 54
kit_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
measure_lefs = $(kit_lefs) $(foreach macro,$(MACROS_$1),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach block,$(BLACKBOXES_$1),build/$(block)/views/$(block).lef)
final_netlists = $(foreach level,$(LAYOUT_LEVEL),build/$(level)/final/$(level).v)

measure: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/route/inputs.sha256)
	python3 scripts/measure_vt.py $(final_netlists)
	python3 scripts/measure_hold_buffers.py $(final_netlists)
	$(foreach level,$(PARTITIONS),python3 scripts/measure_utilization.py build/$(level)/final/$(level).def \
	  $(foreach lef,$(call measure_lefs,$(level)),--lef $(lef)) --target $(UTILIZATION_$(level)) &&) true
	$(if $(filter txg_top,$(LAYOUT_LEVEL)),python3 scripts/measure_channels.py build/txg_top/final/txg_top.def \
	  $(foreach lef,$(call measure_lefs,txg_top),--lef $(lef)) $(foreach block,$(BLACKBOXES_txg_top),--partition $(block)))

# Where the hold cells sit and what sets them, at the base's period
.PHONY: measure-holds
measure-holds: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/route/inputs.sha256)
	env -u CORE_PERIOD_PS python3 scripts/measure_hold_cells.py $(LAYOUT_LEVEL) $(if $(filter txg_top,$(LAYOUT_LEVEL)),--flat) \
	  --pnr $(PNR) --threads $(PNR_THREADS) --work build/hold_cells

# Flat timing of the top with every partition copy, a mode and a corner a run
# The base is timed at 960 MHz from the final layouts, the revision at
# 1.0 GHz from the ECO rounds' netlists and parasitics.
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_COPIES = u_req=txg_req u_slice0=txg_slice u_slice1=txg_slice u_slice2=txg_slice u_slice3=txg_slice
flat_spefs = - build/txg_top/$3/txg_top.$(call lower,$1).spef \
	$(foreach copy,$(FLAT_COPIES),$(word 1,$(subst =, ,$(copy))) build/$(word 2,$(subst =, ,$(copy)))/$3/$(word 2,$(subst =, ,$(copy))).$(call lower,$1).spef)
# The timer passes no edge through a clock gate whose test enable is held
# high, so shift mode is timed with scan_en free.
FLAT_LIFT_shift = scan_en
# Clock insertion budgets at each partition, trunk/tree in ps, late at SS,
# and the skew among one partition's registers and between partitions
FLAT_SPLIT_SKEW = 50/30
FLAT_SPLIT = u_req 370/215 u_slice0 320/265 u_slice1 320/265 u_slice2 320/265 u_slice3 320/265
flat_period = $(if $(filter eco,$1),CORE_PERIOD_PS=$(ECO_PERIOD_PS),-u CORE_PERIOD_PS)
flat_run = env $(call flat_period,$3) CORNER=$2 MODE=$1 LIFT_PORTS="$(FLAT_LIFT_$1)" SPLIT="$(FLAT_SPLIT)" SPLIT_SKEW=$(FLAT_SPLIT_SKEW) TOP=txg_top SDC=constraints/txg_top.$1.sdc \
	NETLISTS="$(foreach level,txg_top $(BLACKBOXES_txg_top),build/$(level)/$3/$(level).v)" \
	SPEFS="$(call flat_spefs,$2,,$3)" MACRO_LIBS="$(foreach macro,$(sort $(MACROS_txg_slice) $(MACROS_txg_req)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	sta -no_splash -exit scripts/measure_flat_timing.tcl 2>&1 | tee build/txg_top/$3/flat_$1_$(call lower,$2).log
flat_all = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner),$1) &&)) true

.PHONY: measure-flat-eco
measure-flat: $(foreach level,txg_top $(BLACKBOXES_txg_top),build/$(level)/route/inputs.sha256)
	$(call flat_all,final)

measure-flat-eco: $(foreach level,txg_top $(BLACKBOXES_txg_top),build/$(level)/eco/inputs.sha256)
	$(call flat_all,eco)

# Static IR drop of the top's grid, the top's 1.5% share of the 3% per rail
# Each partition draws its own run's power evenly over its M6 straps, fed by
# the top's V6 arrays from the M7 straps. The top's own cells are read from
# the voltage maps of the top's sign-off run, so that run must come first.
IR_SUPPLY_VOLTS = 0.7
IR_TOP_SHARE_PCT = 1.5
ir_split = python3 scripts/measure_ir_split.py $1 \
	$(foreach block,$(BLACKBOXES_txg_top),--lef $(call ir_block_dir,$(block),$2)/$(block).lef --partition $(block)=build/signoff/$(block)$2/report.json) \
	--voltage build/signoff/txg_top$2/ir/VDD.voltage.csv --voltage build/signoff/txg_top$2/ir/VSS.voltage.csv \
	--rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	--volts $(IR_SUPPLY_VOLTS) --limit $(IR_TOP_SHARE_PCT)
ir_block_dir = build/$1/$(if $2,eco/views,views)

.PHONY: measure-ir measure-ir-eco
measure-ir:
	$(call ir_split,build/txg_top/final/txg_top.def,)

measure-ir-eco:
	$(call ir_split,build/txg_top/eco/txg_top.def,_eco)

# Pictures of the routed levels for the documents
# doc/layout.png is the top; each partition has doc/layout_LEVEL.png. The
# pictures are generated: rerun this target after a new layout.
doc_picture = $(if $(filter txg_top,$1),doc/layout.png,doc/layout_$1.png)
doc_picture_run = LAYOUT_DEF=$(CURDIR)/build/$1/final/$1.def PICTURE=$(CURDIR)/$(call doc_picture,$1) \
	PICTURE_SIZE=$(if $(filter txg_top,$1),1000,800) QT_QPA_PLATFORM=offscreen \
	BLOCK_LEFS="$(foreach block,$(BLACKBOXES_$1),$(CURDIR)/build/$(block)/views/$(block).lef)" \
	openroad -no_splash -exit scripts/picture.tcl

.PHONY: doc-pictures
doc-pictures: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/final/inputs.sha256)
	$(foreach level,$(LAYOUT_LEVEL),$(call doc_picture_run,$(level)) &&) true
