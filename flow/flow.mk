# Flow stages

FLOW_BLOCK ?= jackdaw_prc
# Threads of each OpenROAD session
# r09 and n06 ran every stage at ten (r10 all but two ECO steps); detailed routing needs 24 to 28 GB at
# ten, so only one router runs at a time on a 47 GB machine.
FLOW_THREADS ?= 10
# One detailed router at a time on the machine, in the routing stage and in the ECO's routing steps
# The router needs 22 to 28 GB at ten threads (r12, n07), so two side by side would overrun 47 GB;
# the lock lets both revisions' other stages run beside it.
FLOW_ROUTER_LOCK ?= /tmp/jackdaw_prc.router.lock
# Threads of the detailed router, in the routing stage and the ECO's routing steps
# Only one router runs at a time and the other revision's stages beside it are short, so the router
# takes nearly every core; its memory does not grow with threads (rel1's base route: 28.0 GB at five,
# 25.4 GB at ten).
FLOW_ROUTE_THREADS ?= 14
FLOW_OUT := build/$(FLOW_BLOCK)
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_BLOCK FLOW_THREADS FLOW_ROUTER_LOCK FLOW_ROUTE_THREADS

# Block scripts and settings
# The narrow revision (FLOW_BLOCK=jackdaw_prc_narrow) runs the base's block scripts, with its own
# settings read after the base's.
flow_block_dir := flow/jackdaw_prc
flow_setup := $(flow_block_dir)/setup.tcl
ifneq ($(FLOW_BLOCK),jackdaw_prc)
flow_setup += flow/$(FLOW_BLOCK)/setup.tcl
endif
flow_common := flow/lib/common.tcl $(flow_setup)
# Each stage's wall time goes to reports/stage_times.txt (scripts/stage_time.sh)
flow_timed = scripts/stage_time.sh $(FLOW_OUT)/reports/stage_times.txt $(1)
flow_openroad = $(call flow_timed,$(1)) $(OPENROAD) -no_init -no_splash -threads $(or $(2),$(FLOW_THREADS)) -exit -log $(FLOW_OUT)/logs/$(1).log

# Frozen netlist
# sha256 of build/jackdaw_prc/synth.v as synthesized from the RTL of 58a9155 (r06 to r08), printed by sha256sum
frozen_netlist_sha256 := 361b0be42c2a35d76a11e8dd181928a0899c9e3b4228d7bd948960a2d20558fa
flow_check_netlist = echo "$(frozen_netlist_sha256)  $(1)" | sha256sum --check --strict

# Inputs of each stage, the previous stage by its hash
ifeq ($(FLOW_BLOCK),jackdaw_prc)
flow_synth_inputs := flow/lib/synth.tcl $(flow_block_dir)/setup.tcl $(sort $(wildcard rtl/*.sv))
else
flow_synth_inputs := $(FLOW_OUT)/synth.v
endif
flow_floorplan_inputs := flow/lib/floorplan.tcl $(flow_common) $(flow_block_dir)/floorplan.tcl \
	$(flow_block_dir)/pins.tcl $(flow_block_dir)/scan_replace.tcl constraints/func.sdc $(FLOW_OUT)/synth.hash
flow_pdn_inputs := flow/lib/pdn.tcl $(flow_common) $(flow_block_dir)/pdn.tcl constraints/func.sdc \
	$(FLOW_OUT)/floorplan.hash
flow_place_inputs := flow/lib/place.tcl $(flow_common) $(flow_block_dir)/scan_stitch.tcl constraints/func.sdc \
	$(FLOW_OUT)/pdn.hash
flow_cts_inputs := flow/lib/cts.tcl $(flow_common) flow/lib/clock_report.tcl flow/lib/flavours.tcl $(flow_block_dir)/clock.tcl \
	$(flow_block_dir)/clock_balance.tcl \
	constraints/func.sdc $(FLOW_OUT)/place.hash
flow_grt_inputs := flow/lib/grt.tcl $(flow_common) flow/lib/clock_report.tcl constraints/func.sdc $(FLOW_OUT)/cts.hash
flow_route_inputs := flow/lib/route.tcl $(flow_common) constraints/func.sdc $(FLOW_OUT)/grt.hash
flow_final_inputs := flow/lib/finish.tcl $(flow_common) constraints/func.sdc $(FLOW_OUT)/eco.hash
flow_eco_inputs := flow/lib/flavours.tcl $(flow_block_dir)/eco.tcl $(flow_block_dir)/eco_extract.tcl $(flow_block_dir)/eco_repair.tcl \
	$(flow_block_dir)/eco_route.tcl $(flow_block_dir)/eco_balance.tcl $(flow_block_dir)/eco_reference.tcl $(flow_common) \
	constraints/func.sdc $(FLOW_OUT)/route.hash

.PHONY: synth floorplan pdn place cts grt route final eco flow-images check-floorplan check-floorplan-fault flow-force
.DELETE_ON_ERROR:

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
grt: $(FLOW_OUT)/grt.odb
route: $(FLOW_OUT)/route.odb
final: $(FLOW_OUT)/final.odb
eco: $(FLOW_OUT)/eco.odb

# Renew a stage's hash only when the content of its inputs changed
# build/ is a link to a cache whose dates say nothing about the checkout, so each stage follows
# the content of its inputs and only the hash file's date, which is rewritten on a change alone.
# Both revisions' builds run side by side in 'make signoff' and both read the base's synthesis hash, so
# each writes its own temporary file.
$(FLOW_OUT)/%.hash: flow-force
	@mkdir -p $(FLOW_OUT)/logs
	@new=$@.new.$$$$; sha256sum $(flow_$*_inputs) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: $* inputs changed"; fi

# Order the hashes after the stages that they follow
$(FLOW_OUT)/floorplan.hash: $(FLOW_OUT)/synth.v
$(FLOW_OUT)/pdn.hash: $(FLOW_OUT)/floorplan.odb
$(FLOW_OUT)/place.hash: $(FLOW_OUT)/pdn.odb
$(FLOW_OUT)/cts.hash: $(FLOW_OUT)/place.odb
$(FLOW_OUT)/grt.hash: $(FLOW_OUT)/cts.odb
$(FLOW_OUT)/route.hash: $(FLOW_OUT)/grt.odb
$(FLOW_OUT)/eco.hash: $(FLOW_OUT)/route.odb
$(FLOW_OUT)/final.hash: $(FLOW_OUT)/eco.odb

# Run the stages
ifeq ($(FLOW_BLOCK),jackdaw_prc)
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.hash
	$(call flow_timed,synth) $(YOSYS) -q -l $(FLOW_OUT)/logs/synth.log -c flow/lib/synth.tcl
else
# Take the base's netlist, and stop unless it is the frozen one
# The revision never synthesizes, so its logic is the base's byte for byte.
$(FLOW_OUT)/synth.hash: $(FLOW_OUT)/synth.v
$(FLOW_OUT)/floorplan.hash: $(FLOW_OUT)/synth.hash

# Take the base's scan order, from its last placement
# The order is among the placement's inputs, so a new base placement places the revision again.
flow_place_inputs += build/jackdaw_prc/reports/scan_chains.txt
$(FLOW_OUT)/place.hash: build/jackdaw_prc/reports/scan_chains.txt
build/jackdaw_prc/reports/scan_chains.txt:
	$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc place
$(FLOW_OUT)/synth.v: flow-force
	@$(MAKE) --no-print-directory FLOW_BLOCK=jackdaw_prc synth
	@$(call flow_check_netlist,build/jackdaw_prc/synth.v)
	@mkdir -p $(FLOW_OUT)/logs
	@cmp -s build/jackdaw_prc/synth.v $@ || cp build/jackdaw_prc/synth.v $@
endif

$(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/place.odb $(FLOW_OUT)/cts.odb $(FLOW_OUT)/grt.odb: $(FLOW_OUT)/%.odb: $(FLOW_OUT)/%.hash
	$(call flow_openroad,$*) flow/lib/$*.tcl

# Detailed routing waits for the machine's router lock
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.hash
	FLOW_THREADS=$(FLOW_ROUTE_THREADS) flock $(FLOW_ROUTER_LOCK) $(call flow_openroad,route,$(FLOW_ROUTE_THREADS)) flow/lib/route.tcl

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.hash
	$(call flow_openroad,final) flow/lib/finish.tcl

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.hash
	$(call flow_openroad,eco) $(flow_block_dir)/eco.tcl

# Pictures of the placed layout
flow-images: $(FLOW_OUT)/place.odb
	$(call flow_openroad,images) flow/lib/images.tcl

# Hold the placed database to the floorplan and scan targets
check-floorplan: $(FLOW_OUT)/place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Show the floorplan check failing on a page-in pin moved to the north edge
check-floorplan-fault: $(FLOW_OUT)/place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/move_pin.tcl
	! CHECK_DB=$(FLOW_OUT)/fault/place.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	@echo "check-floorplan-fault: the check failed on the moved pin, as it must"
include flow/views.mk
