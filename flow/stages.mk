# Layout stages

override PNR_THREADS := 4
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -n 1)

LAYOUT_LEVEL = $(filter txg_slice txg_req txg_top,$(LEVEL))

layout_scripts = flow/setup.tcl flow/scan.tcl flow/$1.tcl
layout_settings = $(PNR_VERSION) threads=$(PNR_THREADS) period=$(CORE_PERIOD_PS) platform=$(PLATFORM_DIR)

# Floorplan, power grid, taps and scan flops of one level
floorplan_dir = build/$1/floorplan
block_views = $(foreach block,$(BLACKBOXES_$1),build/$(block)/views/$(block).lef \
	$(foreach corner,ss tt ff,build/$(block)/views/$(block)_$(corner).lib))
floorplan_inputs = build/$1/synth/$1.v $(SDC_$1) flow/floorplan.tcl $(call layout_scripts,$1) $(call block_views,$1)
floorplan_run = mkdir -p $(floorplan_dir) && LEVEL=$1 NETLIST=build/$1/synth/$1.v SDC=constraints/$1.func.sdc STAGE_DIR=$(floorplan_dir) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/floorplan.tcl 2>&1 | tee $(floorplan_dir)/floorplan.log

build/%/floorplan/inputs.sha256: build/%/synth/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call floorplan_inputs,$*),$(call layout_settings,$*),$(call floorplan_run,$*))

# The top places the partitions from the views of their routed layouts.
build/txg_top/floorplan/inputs.sha256: $(foreach block,$(BLACKBOXES_txg_top),build/$(block)/views/inputs.sha256)

# Global placement, scan chains, repair and placed timing of one level
# The partitions' timing views are inputs of every stage that times the top,
# since a partition can change its timing without changing its abstract.
place_dir = build/$1/place
place_inputs = $(floorplan_dir)/floorplan.odb $(SDC_$1) flow/place.tcl $(call layout_scripts,$1) $(call block_views,$1)
place_run = mkdir -p $(place_dir) && LEVEL=$1 FLOORPLAN_DB=$(floorplan_dir)/floorplan.odb SDC=constraints/$1.func.sdc STAGE_DIR=$(place_dir) \
	$(PNR) -threads $(PNR_THREADS) -exit flow/place.tcl 2>&1 | tee $(place_dir)/place.log

build/%/place/inputs.sha256: build/%/floorplan/inputs.sha256 FORCE
	@$(call when_changed,$@,$(call place_inputs,$*),$(call layout_settings,$*),$(call place_run,$*))

# Picture of the placed level
build/%/place/placed.png: build/%/place/inputs.sha256
	LAYOUT_DEF=$(CURDIR)/build/$*/place/placed.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS="$(foreach block,$(BLACKBOXES_$*),$(CURDIR)/build/$(block)/views/$(block).lef)" \
	  openroad -no_splash -exit scripts/picture.tcl

.PHONY: floorplan place picture check-floorplan

floorplan: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/floorplan/inputs.sha256)

place: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/place/inputs.sha256)

picture: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/place/placed.png)

check-floorplan: place
	$(foreach level,$(LAYOUT_LEVEL),python3 scripts/check_floorplan.py $(level) &&) true
