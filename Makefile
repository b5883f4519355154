# TXG transmit gather engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := txg_slice txg_req txg_top
LEVEL ?= $(LEVELS)

# Core period for the build, in ps
# The base is built against the 1.0 GHz revision's period. Sign-off of the
# base must run without this variable (env -u CORE_PERIOD_PS), so that the
# constraints fall back to 960 MHz.
CORE_PERIOD_PS ?= 1000
export CORE_PERIOD_PS

# RTL of each level, package first
# A level reads its own modules and the shared ones (wrappers and
# synchronizers). The top reads the partitions' top modules for their ports.
RTL_PACKAGE := rtl/txg_pkg.sv
RTL_SHARED = $(filter-out rtl/txg_pkg.sv rtl/txg_slice% rtl/txg_req% rtl/txg_top%,$(sort $(wildcard rtl/*.sv)))
RTL_txg_slice = $(RTL_PACKAGE) $(RTL_SHARED) $(sort $(wildcard rtl/txg_slice*.sv))
RTL_txg_req = $(RTL_PACKAGE) $(RTL_SHARED) $(sort $(wildcard rtl/txg_req*.sv))
RTL_txg_top = $(RTL_PACKAGE) $(RTL_SHARED) $(sort $(wildcard rtl/txg_top*.sv)) rtl/txg_slice.sv rtl/txg_req.sv

# Constraints read by synthesis
SDC_txg_slice = constraints/txg_slice.func.sdc constraints/txg_slice.ports.sdc
SDC_txg_req = constraints/txg_req.func.sdc constraints/txg_req.ports.sdc
SDC_txg_top = constraints/txg_top.func.sdc constraints/txg_top.ports.sdc

# SRAM macros, hardened blocks and clocks
MACROS_txg_slice = fakeram7_64x256
MACROS_txg_req = fakeram_256x128 fakeram_256x64
BLACKBOXES_txg_top = txg_slice txg_req
CLOCKS_txg_slice = core_clk
CLOCKS_txg_req = core_clk
CLOCKS_txg_top = core_clk apb_clk
HOLDS_txg_slice = scan_en=0
HOLDS_txg_req = scan_en=0
HOLDS_txg_top = scan_en=0 test_mode=0

# The reset synchronizers of the top are its only flip-flops without scan.
ASYNC_FLOPS_txg_top = yes

include tools/tools.mk
include flow/stages.mk
include flow/backend.mk
include eco/eco.mk
include flow/handoff.mk

# Rerun a stage only when its inputs' content changes
# $(call when_changed,STAMP,FILES,SETTINGS,COMMAND) hashes the files and the
# settings, and runs the command only if the hash differs from the one that
# the last good run stored in STAMP.
stage_name = $(patsubst %/inputs,%,$(patsubst build/%.sha256,%,$1))
when_changed = mkdir -p $(dir $1); \
	hash=$$( { sha256sum $2; echo '$3'; } | sha256sum | cut -c1-64 ); \
	if [ -f $1 ] && [ "$$hash" = "$$(cat $1)" ]; then \
	  echo "$(call stage_name,$1): up to date"; \
	else \
	  rm -f $1; echo "$(call stage_name,$1): running"; \
	  $4 && echo $$hash > $1; \
	fi

# Cell counts of a synthesized level
build/%/synth/counts.txt: build/%/synth/inputs.sha256 FORCE
	@$(call when_changed,build/$*/synth/counts.sha256,build/$*/synth/$*.v scripts/count_cells.py,,\
	  python3 scripts/count_cells.py build/$*/synth/$*.v > $@ && cat $@)

.PHONY: all synth equiv equiv-placed model test ci early bench-check signoff prove-mutants throughput clean FORCE

# Keep every stamp and result that a chain of pattern rules builds
.SECONDARY:

all: synth

synth: $(foreach level,$(LEVEL),build/$(level)/synth/counts.txt)

equiv: $(foreach level,$(LEVEL),build/$(level)/equiv/inputs.sha256)

model:
	model/run_models.sh

test:
	python3 -m unittest discover -s tests -p 'test_*.py'

# Draws of the workload run at Q = 4 and Q = 10, eight at a time
# Each size gets 64 draws of each link (random round trips of 4 to 200
# cycles, and a fixed in-order round trip of 200 cycles) from the source that
# presents every queue's descriptors in random order, and 16 from the
# least-loaded source, each failing on an idle cycle in its window. Then 2 to
# 4 busy queues over both links, failing when the stream idles while a
# complete packet has waited over 12 cycles, and one-line packets over a
# round trip of 100 cycles, failing below half rate. 376 draws in all, about
# 4 minutes with the builds on 8 cores. The draws in tb/throughput_misses.csv
# miss their rule on this RTL; each must still miss, and any other failing
# draw fails the target.
throughput:
	python3 scripts/throughput.py

# Formal proofs of the surviving mutants that are called equivalent
# Not part of ci. The set takes about 11 minutes on one core, nearly all of
# it in slots_record.
prove-mutants:
	python3 scripts/prove_mutants.py

equiv-placed: $(foreach level,$(LAYOUT_LEVEL),build/$(level)/equiv_placed/inputs.sha256)

# Sign-off groups that need only the sources, for each level
# The three levels share one testbench, so the runs go side by side.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
bench-check:
	@pids=; for level in $(LEVELS); do \
	  echo "bench-check: $$level"; \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/$$level.function \
	    > build/$$level.function.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -n 4 build/$$level.function.log; \
	  grep -q 'SIGNOFF \(PASS\|OPEN\|PARTIAL\)' build/$$level.function.log || status=1; done; exit $$status

# Constraints and taps of every level before routing
# The slice is read from its placed DEF, the others from their netlists.
early: place
	signoff run signoff/txg_slice.toml --early build/txg_slice/place/placed.def
	signoff run signoff/txg_req.toml --early build/txg_req/synth/txg_req.v
	signoff run signoff/txg_top.toml --early build/txg_top/synth/txg_top.v

# Full sign-off of every level from a clean checkout, ECO rounds included
# Partitions come first, because the top's levels check reads their runs. The
# partitions' base runs go beside the top's layout, the ECO rounds, the own
# checks and the hand-off views, and then their ECO runs side by side. A top
# run alone reached 39 to 41 GB in use (runs/049), which leaves no room for
# anything beside it on a 48 GB machine, so the two top runs go one after
# the other, alone. Four partition runs together reached 43 GB, so the ECO
# runs wait for the own checks rather than start beside the base runs. The
# base is timed at 960 MHz, so the runs go without CORE_PERIOD_PS, each in a
# folder of its own and with --record (SIGNOFF_FLAGS=--release for the
# release runs). The build folder needs about 45 GB of free disk, 13 GB of
# it for each top run's folder. Every step runs, the target fails at the end
# if any of them failed, and build/signoff/memory.log keeps the machine's
# memory in use and the free disk every 30 s.
SIGNOFF_FLAGS = --record
SIGNOFF_TOP_JOBS = 14
PARTITION_LEVELS = txg_slice txg_req
signoff_run = env -u CORE_PERIOD_PS signoff run signoff/$1.toml -j $2 $(SIGNOFF_FLAGS) --out build/signoff/$1 \
	> build/signoff/$1.log 2>&1; status=$$?; echo "signoff: $1 ended"; tail -n 3 build/signoff/$1.log; exit $$status
signoff_start = echo "signoff: $1 on $2 cores"; ( $(call signoff_run,$1,$2) ) &
eco_netlists = $(foreach block,$(BLACKBOXES_$1),--block $(block)=build/$(block)/eco/$(block).v)
own_checks = for level in $(LEVELS); do \
	  python3 scripts/scan_shift.py $$level || exit 1; \
	  python3 scripts/xcheck.py $$level || exit 1; \
	  python3 scripts/scan_shift.py $$level --netlist build/$$level/eco/$$level.v --work build/dft/$${level}_eco \
	    $$(case $$level in txg_top) echo '$(call eco_netlists,txg_top)';; esac) || exit 1; \
	  python3 scripts/xcheck.py $$level --netlist build/$$level/eco/$$level.v --work build/dft/$${level}_eco/xcheck \
	    $$(case $$level in txg_top) echo '$(call eco_netlists,txg_top)';; esac) || exit 1; \
	done

.PHONY: signoff-own
signoff-own:
	@status=0; \
	$(MAKE) measure LEVEL="$(LEVELS)" || status=1; \
	$(MAKE) measure-flat || status=1; \
	$(MAKE) measure-flat-eco || status=1; \
	$(MAKE) eco-records LEVEL="$(LEVELS)" || status=1; \
	( $(own_checks) ) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff:
	@status=0; started=$$(date +%s); mkdir -p build/signoff; \
	( while true; do echo "$$(date +%H:%M:%S) $$(free -m | awk '/Mem:/{print $$3}') MB used, $$(df -BG --output=avail build/. | tail -n 1 | tr -d ' ') free"; sleep 30; done ) \
	  > build/signoff/memory.log & sampler=$$!; \
	$(MAKE) -j 2 final views LEVEL="$(PARTITION_LEVELS)" || status=1; \
	$(call signoff_start,txg_slice,8) slice=$$!; \
	$(call signoff_start,txg_req,4) req=$$!; \
	{ $(MAKE) final LEVEL=txg_top && $(MAKE) eco LEVEL="$(LEVELS)" && $(MAKE) signoff-own; } || status=1; \
	wait $$slice || status=1; wait $$req || status=1; \
	$(call signoff_start,txg_slice_eco,9) slice=$$!; \
	$(call signoff_start,txg_req_eco,5) req=$$!; \
	wait $$slice || status=1; wait $$req || status=1; \
	$(call signoff_start,txg_top,$(SIGNOFF_TOP_JOBS)) top=$$!; wait $$top || status=1; \
	$(MAKE) measure-ir || status=1; \
	$(call signoff_start,txg_top_eco,$(SIGNOFF_TOP_JOBS)) top=$$!; wait $$top || status=1; \
	$(MAKE) measure-ir-eco || status=1; \
	kill $$sampler; \
	echo "signoff: $$(( ($$(date +%s) - started) / 60 )) minutes, peak $$(sort -k2 -n build/signoff/memory.log | tail -n 1 | cut -d' ' -f2) MB in use"; \
	exit $$status

# Continuous integration
ci: LEVEL = txg_slice
ci:
	mkdir -p build
	$(MAKE) test
	$(MAKE) bench-check
	$(MAKE) throughput
	$(MAKE) synth LEVEL="$(LEVELS)"
	$(MAKE) place LEVEL=txg_slice
	$(MAKE) check-floorplan LEVEL=txg_slice
	$(MAKE) equiv-placed LEVEL=txg_slice
	$(MAKE) early LEVEL=txg_slice

clean:
	rm -rf $(foreach level,$(LEVEL),build/$(level))

FORCE:
