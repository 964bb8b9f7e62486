# Jackdaw-PRC

SHELL := /bin/bash
THREADS ?= 8

.PHONY: all model cases bench four-state ci clean signoff own-checks scan-shift scan-shift-fault idle-ratio \
	idle-ratio-fault slvt-share slvt-share-fault congestion-map compare-pins compare-pins-fault netlist-check-fault \
	check-floorplan-narrow

all: final views

# reference model and vectors
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# bench on the RTL through the sign-off command
bench:
	signoff run signoff/jackdaw_prc.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

# four-state reset check in Icarus
four-state:
	bash scripts/four_state.sh

-include flow/flow.mk

# scan shift through every chain of the final netlist, and its two planted faults
scan-shift: $(FLOW_OUT)/final.odb
	bash scripts/scan_shift.sh $(FLOW_OUT)/final.odb $(FLOW_OUT)/reports/scan_chains.txt

scan-shift-fault: $(FLOW_OUT)/final.odb
	@for fault in cut swap; do \
		bash scripts/scan_shift.sh --fault $$fault $(FLOW_OUT)/final.odb $(FLOW_OUT)/reports/scan_chains.txt \
			| tee build/scan_shift_$$fault.txt; \
		if grep -q '^scan_shift: trace failed' build/scan_shift_$$fault.txt \
			&& grep -q '^scan_shift: shift failed' build/scan_shift_$$fault.txt \
			&& grep -q '^SCANSHIFT FAIL' build/scan_shift_$$fault.txt; then \
			echo "scan-shift-fault: $$fault fault caught"; \
		else \
			echo "scan-shift-fault: $$fault fault NOT caught"; \
			exit 1; \
		fi; \
	done

# idle over workload standard-cell power at SS on the final netlist
idle-ratio: $(FLOW_OUT)/final.odb $(VIEWS_OUT)/$(FLOW_BLOCK).spef
	bash scripts/idle_ratio.sh --db $(FLOW_OUT)/final.odb --spef $(VIEWS_OUT)/$(FLOW_BLOCK).spef

idle-ratio-fault: $(FLOW_OUT)/final.odb $(VIEWS_OUT)/$(FLOW_BLOCK).spef
	bash scripts/idle_ratio.sh --db $(FLOW_OUT)/final.odb --spef $(VIEWS_OUT)/$(FLOW_BLOCK).spef --fault clock \
		> build/idle_ratio_fault.log 2>&1 || true
	cat build/idle_ratio_fault.log
	grep -q '^IDLERATIO FAIL ratio=' build/idle_ratio_fault.log
	@echo "idle-ratio-fault: the check failed with every clock gate held open in the idle run, as it must"

# SLVT share of the final cells
slvt-share: $(FLOW_OUT)/final.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl

slvt-share-fault: $(FLOW_OUT)/final.odb
	SLVT_FAULT=swap $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl > build/slvt_share_fault.log 2>&1 || true
	cat build/slvt_share_fault.log
	grep -q '^SLVT FAIL [0-9.]*% over' build/slvt_share_fault.log
	@echo "slvt-share-fault: the check failed with every RVT cell swapped to SLVT, as it must"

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

# the project's own checks, each run even when another fails; the pin comparison builds the narrow
# revision to its final database
own-checks: $(FLOW_OUT)/final.odb views
	@status=0; \
	for target in four-state check-floorplan scan-shift scan-shift-fault idle-ratio idle-ratio-fault slvt-share \
		slvt-share-fault check-floorplan-fault views-check-fault check-floorplan-narrow compare-pins compare-pins-fault \
		netlist-check-fault; do \
		echo "own-checks: $$target"; \
		$(MAKE) --no-print-directory $$target PINS_STAGE=final || { echo "own-checks: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# every result from the checkout, the whole sign-off, then the own checks
signoff: $(FLOW_OUT)/final.odb views
	signoff run signoff/jackdaw_prc.toml -j $(THREADS) --out build/signoff/jackdaw_prc; \
	status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/jackdaw_prc build/jackdaw_prc_narrow build/signoff
