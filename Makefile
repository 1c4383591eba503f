# Loupe-AWB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP ?= loupe_awb
BUILD ?= build/flow
# Thread counts, pinned so that a build repeats the released one
# Detailed routing's result depends on its thread count, so a count that a caller's environment sets must not change
# it: these assignments override the environment, and only an explicit 'make THREADS=n' changes them. The released
# build ran every stage at 8 threads and detailed routing at 12.
THREADS := 8
ROUTE_THREADS := 12
FLOW_HOME ?= /opt/orfs/flow

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
endif

SYNTH_SCRIPT ?= flow/synth.tcl
SYNTH_PERIOD_PS ?= 1176
SDC ?= constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Power grid strap pitches in um
# The M7 pitch must be a multiple of the 0.192 um period of the reserved tracks. Each M7 strap takes a signal track.
# The pitches come from static drop runs on the routed build of commit 28f780d (runs/08_closure.rst).
PDN_M7_PITCH ?= 4.992
PDN_M8_PITCH ?= 5.6
PDN_M9_PITCH ?= 5.6

# Target placement density
PLACE_DENSITY ?= 0.62

# Repair rounds of the routed-design ECO
# Each round repairs on the extracted wires, adds and resizes cells, routes only the changed nets while every other
# net is held as it is, extracts again, and stops once nothing is left to repair.
ECO_ROUNDS ?= 2

export TOP BUILD THREADS FLOW_HOME SYNTH_PERIOD_PS PDN_M7_PITCH PDN_M8_PITCH PDN_M9_PITCH PLACE_DENSITY ECO_ROUNDS
export SDC_FILE := $(SDC)
export SYNTH_NETLIST := $(BUILD)/synth.v

OPENROAD := openroad -no_splash -threads $(THREADS) -exit
FLOW_COMMON := flow/setup.tcl flow/checks.tcl

.PHONY: synth floorplan pdn scan place cts grt route eco repair final views check-floorplan clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb $(BUILD)/place.png
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
repair: $(BUILD)/9_repair.odb
final: $(BUILD)/final.gds $(BUILD)/route.png
views: $(BUILD)/views/$(TOP)_ss.lib $(BUILD)/views/$(TOP)_ff.lib $(BUILD)/views/$(TOP)_shift.sdc $(BUILD)/views/$(TOP).lef

# Write a stage's input hash, and touch the stamp only when the hash changes
# Make compares dates, so a stage reruns only when the content of its inputs or settings has changed.
define stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ echo '$(2)'; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage and time it, at the thread count of argument 4 if given
define run_stage
	@echo "make: $(1) started at $(or $(4),$(THREADS)) threads"
	@start=$$(date +%s); \
	$(3) openroad -no_splash -threads $(or $(4),$(THREADS)) -exit $(2) 2>&1 | tee $(BUILD)/logs/$(1).log && \
	echo "make: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/reports/runtime.txt
endef

# Synthesis
$(BUILD)/1_synth.sha: $(RTL_FILES) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$^,$(TOP) $(SYNTH_PERIOD_PS) $(RTL_FILES))

$(SYNTH_NETLIST): $(BUILD)/1_synth.sha
	@echo "make: synth started"
	@start=$$(date +%s); \
	RTL_FILES="$(RTL_FILES)" OUT_DIR=$(BUILD) yosys -c $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/logs/1_synth.log && \
	echo "make: synth took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/reports/runtime.txt

# Floorplan
$(BUILD)/2_floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(TOP))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha
	$(call run_stage,2_floorplan,flow/floorplan.tcl)

# Power grid
$(BUILD)/3_pdn.sha: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(PDN_M7_PITCH) $(PDN_M8_PITCH) $(PDN_M9_PITCH))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha
	$(call run_stage,3_pdn,flow/pdn.tcl)

# Scan flop swap
$(BUILD)/4_scan.sha: $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.sha
	$(call run_stage,4_scan,flow/scan.tcl)

# Global and detailed placement
$(BUILD)/5_place.sha: $(BUILD)/4_scan.odb $(SDC) flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(SDC) $(PLACE_DENSITY))

$(BUILD)/5_place.odb: $(BUILD)/5_place.sha
	$(call run_stage,5_place,flow/place.tcl)

# Clock trees and their timing repair, in functional and then in shift mode
$(BUILD)/6_cts.sha: $(BUILD)/5_place.odb $(SDC) $(SHIFT_SDC) flow/cts.tcl flow/trees.tcl flow/restitch.tcl flow/stitch.tcl flow/hold.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(SDC))

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.sha
	$(call run_stage,6_cts,flow/cts.tcl)
	$(call run_stage,6_cts_shift_hold,flow/hold.tcl,HOLD_STAGE=6_cts)

# Global routing and its timing repair, in functional and then in shift mode
$(BUILD)/7_grt.sha: $(BUILD)/6_cts.odb $(SDC) $(SHIFT_SDC) flow/grt.tcl flow/trees.tcl flow/hold.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(SDC))

$(BUILD)/7_grt.odb: $(BUILD)/7_grt.sha
	$(call run_stage,7_grt,flow/grt.tcl)
	$(call run_stage,7_grt_shift_hold,flow/hold.tcl,HOLD_STAGE=7_grt)

# Detailed routing and fill
$(BUILD)/8_route.sha: $(BUILD)/7_grt.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,)

$(BUILD)/8_route.odb: $(BUILD)/8_route.sha
	$(call run_stage,8_route,flow/route.tcl,THREADS=$(ROUTE_THREADS),$(ROUTE_THREADS))

# Timing ECO on the routed design
$(BUILD)/9_eco.sha: $(BUILD)/8_route.odb $(SDC) flow/eco.tcl flow/eco_route.tcl flow/trees.tcl flow/gds.py scripts/router_markers.py scripts/compare_wires.py $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(SDC) $(ECO_ROUNDS))

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.sha
	$(call run_stage,9_eco,flow/eco.tcl)

# Repair of the router's real markers: checker over the die, classification against the GDS, reroute
$(BUILD)/9_repair.sha: $(BUILD)/9_eco.odb flow/repair.tcl flow/eco_route.tcl flow/gds.py scripts/router_markers.tcl scripts/router_markers.py scripts/compare_wires.py $(FLOW_COMMON) FORCE
	$(call stamp,$^,)

$(BUILD)/9_repair.odb: $(BUILD)/9_repair.sha
	$(call run_stage,9_repair,flow/repair.tcl)

# Final database, netlist, abstract and GDS
$(BUILD)/final.sha: $(BUILD)/9_repair.odb flow/final.tcl flow/gds.py $(FLOW_COMMON) FORCE
	$(call stamp,$^,)

$(BUILD)/final.gds: $(BUILD)/final.sha
	$(call run_stage,final,flow/final.tcl)
	klayout -zz -r flow/gds.py 2>&1 | tee $(BUILD)/logs/gds.log

# Hand-off views: GDS, abstract, netlist, SPEF, SDC of both modes and a max and a min Liberty view per corner
# One session extracts the SPEF, and the sessions of the views then read it side by side under make -j.
$(BUILD)/views/$(TOP).spef: $(BUILD)/final.gds flow/views.tcl
	@mkdir -p $(BUILD)/views
	VIEW_CORNER=slow VIEW_MODE=extract $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_spef.log
	cp $(BUILD)/final.gds $(BUILD)/views/$(TOP).gds
	cp $(BUILD)/final.v $(BUILD)/views/$(TOP).v

$(BUILD)/views/$(TOP)_ss.lib: $(BUILD)/views/$(TOP).spef flow/views.tcl flow/liberty_arcs.tcl $(SDC)
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_ss.log 2>&1

$(BUILD)/views/$(TOP)_ff.lib: $(BUILD)/views/$(TOP).spef flow/views.tcl flow/liberty_arcs.tcl $(SDC)
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_ff.log 2>&1

$(BUILD)/views/$(TOP)_shift.sdc: $(BUILD)/views/$(TOP).spef flow/views.tcl $(SHIFT_SDC)
	VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_shift.log 2>&1

# Abstract from the final database
$(BUILD)/views/$(TOP).lef: $(BUILD)/final.gds flow/abstract.tcl flow/setup.tcl
	@mkdir -p $(BUILD)/views
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/logs/abstract.log

# Liberty views against the block's own timing, at both corners in parallel
.PHONY: check-views
check-views: views scripts/check_liberty.tcl
	VIEW_CORNER=slow $(OPENROAD) scripts/check_liberty.tcl > $(BUILD)/logs/check_liberty_ss.log 2>&1 & slow=$$!; \
	VIEW_CORNER=fast $(OPENROAD) scripts/check_liberty.tcl > $(BUILD)/logs/check_liberty_ff.log 2>&1; fast=$$?; \
	wait $$slow; slow=$$?; \
	grep -h '^liberty: \(MISS\|reading\|[0-9]\)\|^LIBERTY' $(BUILD)/logs/check_liberty_ss.log $(BUILD)/logs/check_liberty_ff.log; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# Picture of the placed layout
$(BUILD)/place.png: $(BUILD)/5_place.odb flow/image.tcl flow/image.py
	$(OPENROAD) flow/image.tcl 2>&1 | tee $(BUILD)/logs/place_image.log
	klayout -b -r flow/image.py 2>&1 | tee -a $(BUILD)/logs/place_image.log

# Floorplan and scan checks on the placed design
check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

clean:
	rm -rf $(BUILD)

# Continuous integration: model, bench with coverage and mutants, the bench at K = 3 and 4, the flow through placement
# and its checks, the early sign-off run on the placed database, and the own checks on small broken inputs
.PHONY: ci bench
ci:
	scripts/ci.sh

# The whole build to GDS, every sign-off check and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# The sign-off function checks on the RTL
bench:
	signoff run signoff/loupe_awb.toml --only lock,design,bench,coverage,mutants

# The bench at another K, from a copy of the RTL
bench-k%:
	tests/run_bench_k.sh $*

# Picture of the routed layout
$(BUILD)/route.png: $(BUILD)/final.gds flow/route_image.py
	klayout -zz -r flow/route_image.py 2>&1 | tee $(BUILD)/logs/route_image.log

# Each own check on a broken input, which it must fail
.PHONY: check-selftest
check-selftest:
	tests/checks/selftest.sh
	tests/scan/selftest.sh
	tests/checks/compare_wires_selftest.sh
	tests/checks/abstract_selftest.sh
	tests/xsim/selftest.sh $(BUILD)/5_place.v
