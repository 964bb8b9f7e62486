# Jackdaw-PRC

SHELL := /bin/bash
THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all model cases bench four-state four-state-fault ci clean signoff own-checks scan-shift scan-shift-fault \
	idle-ratio idle-ratio-fault slvt-share slvt-share-fault slvt-clock-fault congestion-map compare-pins compare-pins-fault \
	netlist-check-fault \
	check-floorplan-narrow drc-seed drc-windows placement-map own-checks-both

# both revisions' final databases and views
all:
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc final views
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc_narrow final views

# reference model and vectors
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# bench on the RTL through the sign-off command
bench:
	signoff run signoff/jackdaw_prc.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

# four-state reset check in Icarus, and the same check on a core reset that needs rst_n low for 41 cycles
four-state:
	bash scripts/four_state.sh

four-state-fault:
	@mkdir -p build
	@bash scripts/four_state.sh --fault long-reset > build/four_state_fault.log 2>&1; \
	status=$$?; \
	cat build/four_state_fault.log; \
	if [ $$status -ne 0 ] && grep -q '^fourstate: unknown at' build/four_state_fault.log \
		&& grep -q '^FOURSTATE FAIL$$' build/four_state_fault.log \
		&& ! grep -q '^four_state: cannot run' build/four_state_fault.log; then \
		echo "four-state-fault: the check failed on a core reset that needs 41 cycles, as it must"; \
	else \
		echo "four-state-fault: long-reset fault NOT caught"; \
		exit 1; \
	fi

-include flow/flow.mk

# scan shift through every chain of the final netlist, and its two planted faults
scan-shift: $(FLOW_OUT)/final.odb
	SCAN_SHIFT_OUT=$(FLOW_OUT)/scan_shift bash scripts/scan_shift.sh $(FLOW_OUT)/final.odb $(FLOW_OUT)/reports/scan_chains.txt

scan-shift-fault: $(FLOW_OUT)/final.odb
	@for fault in cut swap; do \
		SCAN_SHIFT_OUT=$(FLOW_OUT)/scan_shift_$$fault bash scripts/scan_shift.sh --fault $$fault $(FLOW_OUT)/final.odb \
			$(FLOW_OUT)/reports/scan_chains.txt | tee $(FLOW_OUT)/scan_shift_$$fault.txt; \
		if grep -q '^scan_shift: trace failed' $(FLOW_OUT)/scan_shift_$$fault.txt \
			&& grep -q '^scan_shift: shift failed' $(FLOW_OUT)/scan_shift_$$fault.txt \
			&& grep -q '^SCANSHIFT FAIL' $(FLOW_OUT)/scan_shift_$$fault.txt; then \
			echo "scan-shift-fault: $$fault fault caught"; \
		else \
			echo "scan-shift-fault: $$fault fault NOT caught"; \
			exit 1; \
		fi; \
	done

# idle over workload standard-cell power at SS on the final netlist
idle-ratio: $(FLOW_OUT)/final.odb $(VIEWS_OUT)/$(FLOW_BLOCK).spef
	bash scripts/idle_ratio.sh --db $(FLOW_OUT)/final.odb --spef $(VIEWS_OUT)/$(FLOW_BLOCK).spef --out $(FLOW_OUT)/idle_ratio

idle-ratio-fault: $(FLOW_OUT)/final.odb $(VIEWS_OUT)/$(FLOW_BLOCK).spef
	bash scripts/idle_ratio.sh --db $(FLOW_OUT)/final.odb --spef $(VIEWS_OUT)/$(FLOW_BLOCK).spef --fault clock \
		--out $(FLOW_OUT)/idle_ratio_fault > $(FLOW_OUT)/idle_ratio_fault.log 2>&1 || true
	cat $(FLOW_OUT)/idle_ratio_fault.log
	grep -q '^IDLERATIO FAIL ratio=' $(FLOW_OUT)/idle_ratio_fault.log
	@echo "idle-ratio-fault: the check failed with every clock gate held open in the idle run, as it must"

# SLVT share of the final cells
slvt-share: $(FLOW_OUT)/final.odb
	SLVT_DB=$(FLOW_OUT)/final.odb $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl

slvt-share-fault: $(FLOW_OUT)/final.odb
	SLVT_DB=$(FLOW_OUT)/final.odb SLVT_FAULT=swap $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl \
		> $(FLOW_OUT)/slvt_share_fault.log 2>&1 || true
	cat $(FLOW_OUT)/slvt_share_fault.log
	grep -q '^SLVT FAIL [0-9.]*% over' $(FLOW_OUT)/slvt_share_fault.log
	@echo "slvt-share-fault: the check failed with every RVT cell swapped to SLVT, as it must"

slvt-clock-fault: $(FLOW_OUT)/final.odb
	SLVT_DB=$(FLOW_OUT)/final.odb SLVT_FAULT=clock $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl \
		> $(FLOW_OUT)/slvt_clock_fault.log 2>&1 || true
	cat $(FLOW_OUT)/slvt_clock_fault.log
	grep -q '^SLVT FAIL: 1 SLVT cells on clock nets' $(FLOW_OUT)/slvt_clock_fault.log
	@echo "slvt-clock-fault: the check failed with one clock buffer swapped to SLVT, as it must"

# narrow revision's pins and macros against the base's, on both revisions' PINS_STAGE databases
PINS_STAGE ?= floorplan
pins_compare = PINS_STAGE=$(PINS_STAGE) $(OPENROAD) -no_init -no_splash -exit scripts/compare_pins.tcl

compare-pins:
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc $(PINS_STAGE)
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc_narrow $(PINS_STAGE)
	$(pins_compare)

# the comparison with a north pin moved, then with two east pins swapped, in the revision
compare-pins-fault:
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc $(PINS_STAGE)
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc_narrow $(PINS_STAGE)
	@for fault in move:'DIFFERENT wn_page\[5\]' swap:'DIFFERENT east order'; do \
		PINS_FAULT=$${fault%%:*} $(pins_compare) > build/compare_pins_$${fault%%:*}.txt 2>&1; \
		status=$$?; \
		cat build/compare_pins_$${fault%%:*}.txt; \
		if [ $$status -ne 0 ] && grep -q "^compare_pins: $${fault#*:}" build/compare_pins_$${fault%%:*}.txt \
			&& grep -q '^PINS FAIL' build/compare_pins_$${fault%%:*}.txt; then \
			echo "compare-pins-fault: $${fault%%:*} fault caught"; \
		else \
			echo "compare-pins-fault: $${fault%%:*} fault NOT caught"; \
			exit 1; \
		fi; \
	done

# floorplan and scan check of the narrow revision's placed database, with its own outline
check-floorplan-narrow:
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc_narrow check-floorplan

# the revision's netlist check on the frozen netlist with one inverter resized
netlist-check-fault: build/jackdaw_prc/synth.v
	@mkdir -p build/jackdaw_prc_narrow/fault
	sed '0,/INVx1_ASAP7_75t_R /s//INVx2_ASAP7_75t_R /' build/jackdaw_prc/synth.v > build/jackdaw_prc_narrow/fault/synth.v
	! $(call flow_check_netlist,build/jackdaw_prc_narrow/fault/synth.v)
	@echo "netlist-check-fault: the check failed on the changed netlist, as it must"

# track usage per layer from the routed database
congestion-map: $(FLOW_OUT)/route.odb
	CONGESTION_DB=$(FLOW_OUT)/route.odb $(OPENROAD) -no_init -no_splash -exit scripts/congestion_shapes.tcl
	python3 scripts/congestion_map.py $(FLOW_OUT)/route.congestion.txt $(FLOW_OUT)/images/route.congestion.png

# picture of a stage's macros and cells by flavour, without the grid and wires: make placement-map [MAP_STAGE=place]
MAP_STAGE ?= final
placement-map: $(FLOW_OUT)/$(MAP_STAGE).odb
	PLACEMENT_DB=$(FLOW_OUT)/$(MAP_STAGE).odb $(OPENROAD) -no_init -no_splash -exit scripts/placement_shapes.tcl
	python3 scripts/placement_map.py $(FLOW_OUT)/$(MAP_STAGE).placement.txt $(FLOW_OUT)/images/$(MAP_STAGE).placement.png \
		--title "$(FLOW_BLOCK) $(MAP_STAGE) $$(git rev-parse --short HEAD)"

# one more draw of DRC windows on the final GDS: make FLOW_BLOCK=NAME DRC_SEED=N drc-seed
# The sign-off's drc judges a fifth of a large die's 10 um windows, drawn by the seed; each seed's run
# keeps its own folder, so that drc-windows can count the windows judged. Neither target builds: both
# read the final GDS as it stands, so they can run beside a build of the other revision.
DRC_SEED ?= 1
DRC_THREADS ?= 4
drc-seed:
	signoff run signoff/$(FLOW_BLOCK).toml --only drc --seed $(DRC_SEED) -j $(DRC_THREADS) \
		--out build/signoff/$(FLOW_BLOCK)_drc_seed$(DRC_SEED)

# the windows that the sign-off run (seed 0) and every drc-seed run on the same GDS have judged
drc_seed_runs = 0=build/signoff/$(FLOW_BLOCK) $(foreach run,$(wildcard build/signoff/$(FLOW_BLOCK)_drc_seed*),\
	$(patsubst build/signoff/$(FLOW_BLOCK)_drc_seed%,%,$(run))=$(run))
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py build/$(FLOW_BLOCK)/final.gds $(drc_seed_runs)

# the project's own checks on one revision, each run even when another fails
# Each list holds the checks of one revision's own layout; the base's also holds its planted faults. The
# pin comparison reads both revisions' final databases, so it has a list of its own.
own_checks_jackdaw_prc := four-state four-state-fault check-floorplan scan-shift scan-shift-fault idle-ratio \
	idle-ratio-fault slvt-share slvt-share-fault slvt-clock-fault check-floorplan-fault views-check-fault \
	views-netlist-check-fault netlist-check-fault
own_checks_jackdaw_prc_narrow := check-floorplan scan-shift idle-ratio slvt-share views-check views-netlist-check
own_checks_both := compare-pins compare-pins-fault

own-checks: $(FLOW_OUT)/final.odb views
	@status=0; \
	for target in $(own_checks_$(FLOW_BLOCK)); do \
		echo "own-checks: $(FLOW_BLOCK) $$target"; \
		$(MAKE) --no-print-directory FLOW_BLOCK=$(FLOW_BLOCK) $$target PINS_STAGE=final \
			|| { echo "own-checks: $(FLOW_BLOCK) $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# the checks that read both revisions' final databases
own-checks-both:
	@status=0; \
	for target in $(own_checks_both); do \
		echo "own-checks: both $$target"; \
		$(MAKE) --no-print-directory $$target PINS_STAGE=final || { echo "own-checks: both $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# every result from the checkout, both revisions' whole sign-off, then the own checks on each
# The base is built to its placement first, since the revision takes its netlist and scan order; then
# both revisions build side by side, their detailed routers one at a time by the flow's router lock,
# and each line of their output starts with the revision's name. Each revision's sign-off run and own
# checks start as soon as its own build ends, beside the other's build; the revision's waits for the
# base's build too, since its sign-off compares against the base's final database. The checks that read
# both revisions come last. If a build fails, its revision is not signed off and make fails. The sign-off
# runs write their figures to runs/signoff.csv; build/signoff_times.txt lists each step's wall time and
# build/machine.txt the machine (scripts/machine.sh).
SIGNOFF_THREADS ?= 5
signoff_blocks := jackdaw_prc jackdaw_prc_narrow
signoff_timed = scripts/stage_time.sh build/signoff_times.txt

signoff:
	@set -o pipefail; mkdir -p build; rm -f build/signoff_times.txt build/signoff_*.done build/signoff_*.built; \
	bash scripts/machine.sh | tee build/machine.txt; \
	$(signoff_timed) "place jackdaw_prc" $(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc place \
		|| { echo "signoff: the base was not placed"; exit 1; }; \
	pids=""; \
	for block in $(signoff_blocks); do \
		{ \
			if $(signoff_timed) "build $$block" $(MAKE) --no-print-directory FLOW_BLOCK=$$block final views; then \
				touch build/signoff_$$block.built; \
			else \
				echo "signoff: $$block was not built"; touch build/signoff_$$block.done; exit 1; \
			fi; \
			touch build/signoff_$$block.done; \
			if [ $$block != jackdaw_prc ]; then \
				while [ ! -e build/signoff_jackdaw_prc.done ]; do sleep 30; done; \
				[ -e build/signoff_jackdaw_prc.built ] || { echo "signoff: $$block not signed off, the base was not built"; exit 1; }; \
			fi; \
			run=0; \
			$(signoff_timed) "sign-off $$block" signoff run signoff/$$block.toml -j $(SIGNOFF_THREADS) \
				--out build/signoff/$$block --record || run=1; \
			$(signoff_timed) "own checks $$block" $(MAKE) --no-print-directory FLOW_BLOCK=$$block own-checks || run=1; \
			exit $$run; \
		} 2>&1 | sed -u "s/^/$$block: /" & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ -e build/signoff_jackdaw_prc.built ] && [ -e build/signoff_jackdaw_prc_narrow.built ]; then \
		$(signoff_timed) "own checks both" $(MAKE) --no-print-directory own-checks-both || status=1; \
	else \
		echo "signoff: a revision was not built, so the checks of both did not run"; status=1; \
	fi; \
	cat build/signoff_times.txt; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/jackdaw_prc build/jackdaw_prc_narrow build/signoff
