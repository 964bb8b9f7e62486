# Hand-off views

STA ?= sta
VIEWS_OUT := $(FLOW_OUT)/views
views_name := $(VIEWS_OUT)/$(FLOW_BLOCK)
views_corners := fast typical slow
views_modes := func shift
views_session = VIEW=$(1) VIEW_DIR=$(VIEWS_OUT) VIEW_DB=$(FLOW_OUT)/final.odb VIEW_CORNERS="$(2)"

views_libraries := $(foreach corner,$(views_corners),$(views_name)_$(corner).lib)
views_constraints := $(foreach mode,$(views_modes),$(views_name)_$(mode).sdc)
views_files := $(views_name).gds $(views_name).lef $(views_name).v $(views_name).spef $(views_libraries) \
	$(views_constraints)

# Inputs of the views, the final stage by its hash
flow_views_inputs := flow/lib/views.tcl $(flow_common) $(FLOW_OUT)/final.hash
flow_views_lib_inputs := $(flow_views_inputs) constraints/func.sdc
flow_views_sdc_inputs := $(flow_views_inputs) $(foreach mode,$(views_modes),constraints/$(mode).sdc)

$(FLOW_OUT)/views.hash $(FLOW_OUT)/views_lib.hash $(FLOW_OUT)/views_sdc.hash: $(FLOW_OUT)/final.odb

.PHONY: views views-check views-check-fault views-netlist-check views-netlist-check-fault

views: $(views_files) views-check views-netlist-check

# Copy the layout that the final stage streamed
$(views_name).gds: $(FLOW_OUT)/final.odb
	@test -s $(FLOW_OUT)/final.gds || { echo "views: $(FLOW_OUT)/final.gds is missing or empty"; exit 1; }
	@mkdir -p $(VIEWS_OUT)
	cp $(FLOW_OUT)/final.gds $@

$(views_name).v: $(FLOW_OUT)/views.hash
	$(call views_session,netlist,slow) $(call flow_openroad,views_netlist) flow/lib/views.tcl

$(views_name).lef: $(FLOW_OUT)/views.hash
	$(call views_session,lef,slow) $(call flow_openroad,views_lef) flow/lib/views.tcl

$(views_name).spef: $(FLOW_OUT)/views.hash
	$(call views_session,spef,slow) $(call flow_openroad,views_spef) flow/lib/views.tcl

# Write each corner's timing model in a session of its own
# With several corners loaded, the fast model takes the slow corner's clock to output.
$(views_libraries): $(views_name)_%.lib: $(FLOW_OUT)/views_lib.hash $(views_name).spef
	$(call views_session,lib,$*) $(call flow_openroad,views_lib_$*) flow/lib/views.tcl

$(views_constraints): $(views_name)_%.sdc: $(FLOW_OUT)/views_sdc.hash $(views_name).spef
	$(call views_session,sdc,slow fast) VIEW_MODE=$* $(call flow_openroad,views_sdc_$*) flow/lib/views.tcl

# Load the timing models in OpenSTA and compare their corners
views-check: $(views_libraries)
	@mkdir -p $(FLOW_OUT)/reports
	set -o pipefail; VIEW_DESIGN=$(FLOW_BLOCK) VIEW_CELL=jackdaw_prc VIEW_DIR=$(VIEWS_OUT) VIEW_CORNERS="$(views_corners)" \
		$(STA) -no_init -no_splash -exit flow/lib/views_check.tcl | tee $(FLOW_OUT)/reports/views_check.txt

# Show the view check failing with the corners in the wrong order
views-check-fault: $(views_libraries)
	! VIEW_DESIGN=$(FLOW_BLOCK) VIEW_CELL=jackdaw_prc VIEW_DIR=$(VIEWS_OUT) VIEW_CORNERS="slow typical fast" \
		$(STA) -no_init -no_splash -exit flow/lib/views_check.tcl
	@echo "views-check-fault: the check failed on the slow view taken for the fast one, as it must"

# Hold every master of the netlist view to a Liberty model
views-netlist-check: $(views_name).v
	@mkdir -p $(FLOW_OUT)/reports
	set -o pipefail; VIEW_NETLIST=$(views_name).v $(OPENROAD) -no_init -no_splash -exit flow/lib/views_netlist_check.tcl \
		| tee $(FLOW_OUT)/reports/views_netlist_check.txt

# Show the netlist check failing on a netlist that keeps the RVT and SLVT fillers and decaps
views-netlist-check-fault: $(FLOW_OUT)/final.odb
	@mkdir -p $(FLOW_OUT)/fault
	NETLIST_DB=$(FLOW_OUT)/final.odb NETLIST_OUT=$(FLOW_OUT)/fault/$(FLOW_BLOCK).v \
		$(OPENROAD) -no_init -no_splash -exit scripts/netlist_flavour_fillers.tcl
	VIEW_NETLIST=$(FLOW_OUT)/fault/$(FLOW_BLOCK).v $(OPENROAD) -no_init -no_splash -exit flow/lib/views_netlist_check.tcl \
		> $(FLOW_OUT)/fault/views_netlist_check.txt 2>&1 || true
	cat $(FLOW_OUT)/fault/views_netlist_check.txt
	grep -q '^NETLIST FAIL: [0-9]* masters without a timing model' $(FLOW_OUT)/fault/views_netlist_check.txt
	grep -q '^views_netlist: \(FILLER\|DECAP\).*_ASAP7_75t_\(R\|SL\) ([0-9]*, physical only)' $(FLOW_OUT)/fault/views_netlist_check.txt
	@echo "views-netlist-check-fault: the check failed on the netlist that keeps RVT and SLVT fillers, as it must"
