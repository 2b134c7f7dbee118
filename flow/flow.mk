# Brume-CFG physical flow

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
# Detailed routing runs on its own count. The base routes at 6 threads and the final revision at 9 (FINAL_ROUTE_THREADS),
# so that both revisions' routes run side by side on the machine's 15 cores and end near each other: on commit fc9bd14
# the final revision's route stage took 15,954 s at 7 threads and the base's 11,259 s at 8. The router left the same
# counts at 8 and at 14 threads on the base (commits fc9bd14 and 986a532), so the count sets only the time.
FLOW_ROUTE_THREADS ?= 6
# The ECO stages after it have their own count; they run one revision at a time.
FLOW_ECO_THREADS ?= 14
NUM_ENGINES ?= 2

FLOW_OPENROAD = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
FLOW_RTL = $(sort $(wildcard rtl/*.sv))
FLOW_COMMON = flow/setup.tcl flow/config.tcl flow/design.tcl $(FLOW_TRIAL)
FLOW_SDC = constraints/brume_func.sdc constraints/brume_shift.sdc
FLOW_SYNTH_NETLIST = $(FLOW_BUILD)/synth/brume.v
FLOW_FLOORPLAN_ODB = $(FLOW_BUILD)/floorplan.odb
FLOW_SCAN_ODB = $(FLOW_BUILD)/scan.odb
FLOW_PDN_ODB = $(FLOW_BUILD)/pdn.odb
FLOW_PLACED_ODB = $(FLOW_BUILD)/place.odb
FLOW_PLACE_REPORT = $(FLOW_BUILD)/reports/place.txt
FLOW_PLACE_PICTURE = $(FLOW_BUILD)/reports/place.png
FLOW_TRIAL ?=
# Density of the partial blockage over the east column at global placement, in percent; empty for none
FLOW_EAST_DENSITY ?=
FLOW_ENV = FLOW_TRIAL=$(FLOW_TRIAL) FLOW_EAST_DENSITY=$(FLOW_EAST_DENSITY) FLOW_BUILD=$(FLOW_BUILD) NUM_ENGINES=$(NUM_ENGINES) SYNTH_NETLIST=$(FLOW_SYNTH_NETLIST) \
	FLOW_FLOORPLAN_START=$(FLOW_FLOORPLAN_START)

.PHONY: flow-synth flow-floorplan flow-scan flow-pdn flow-place flow-report check-floorplan \
	flow-cell-count flow-clean flow-always

# Record the content of a stage's inputs; the record changes, and the stage reruns, only when a hash does
# The thread count is among a stage's settings, since placement and routing repeat exactly only at one count.
define flow_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run a stage with its log and time, and leave no output of a failed run
define flow_run
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $@
	@echo "flow: $(1) started"
	@set -o pipefail; start=$$(date +%s); \
	$(FLOW_ENV) $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log; status=$$?; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(FLOW_BUILD)/logs/$(1).log; \
	[ $$status -eq 0 ] || rm -f $@; \
	exit $$status
endef

flow-synth: $(FLOW_SYNTH_NETLIST)
flow-floorplan: $(FLOW_FLOORPLAN_ODB)
flow-scan: $(FLOW_SCAN_ODB)
flow-pdn: $(FLOW_PDN_ODB)
flow-place: $(FLOW_PLACED_ODB) $(FLOW_PLACE_REPORT) $(FLOW_PLACE_PICTURE)
flow-report: $(FLOW_PLACE_REPORT) $(FLOW_PLACE_PICTURE)

# Synthesis
$(FLOW_BUILD)/synth.inputs: flow-always
	$(call flow_inputs,$(FLOW_RTL) flow/synth.tcl flow/abc_area.script flow/design.tcl,NUM_ENGINES=$(NUM_ENGINES))

$(FLOW_SYNTH_NETLIST): $(FLOW_BUILD)/synth.inputs
	$(call flow_run,synth,yosys -q -l $(FLOW_BUILD)/logs/synth.yosys.log -c flow/synth.tcl)

# Floorplan, macros and pins
# A revision built in another's outline names the other's floorplan database as its start and a script that copies
# from it.
FLOW_FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOW_FLOORPLAN_START ?=
$(FLOW_BUILD)/floorplan.inputs: $(FLOW_SYNTH_NETLIST) $(FLOW_FLOORPLAN_START) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) $(FLOW_FLOORPLAN_SCRIPT) $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_FLOORPLAN_ODB): $(FLOW_BUILD)/floorplan.inputs
	$(call flow_run,floorplan,$(FLOW_OPENROAD) $(FLOW_FLOORPLAN_SCRIPT))

# Scan flops
$(FLOW_BUILD)/scan.inputs: $(FLOW_FLOORPLAN_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_SCAN_ODB): $(FLOW_BUILD)/scan.inputs
	$(call flow_run,scan,$(FLOW_OPENROAD) flow/scan.tcl)

# Power grid
$(FLOW_BUILD)/pdn.inputs: $(FLOW_SCAN_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_PDN_ODB): $(FLOW_BUILD)/pdn.inputs
	$(call flow_run,pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

# Placement and scan chains
$(FLOW_BUILD)/place.inputs: $(FLOW_PDN_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS)$(if $(FLOW_EAST_DENSITY), east_density=$(FLOW_EAST_DENSITY)))

$(FLOW_PLACED_ODB): $(FLOW_BUILD)/place.inputs
	$(call flow_run,place,$(FLOW_OPENROAD) flow/place.tcl)

# Placement reports and picture
$(FLOW_BUILD)/report.inputs: $(FLOW_PLACED_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/report_place.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(FLOW_PLACE_REPORT): $(FLOW_BUILD)/report.inputs
	$(call flow_run,report,$(FLOW_OPENROAD) flow/report_place.tcl)

$(FLOW_BUILD)/picture.inputs: $(FLOW_PLACE_REPORT) flow-always
	$(call flow_inputs,$(FLOW_BUILD)/reports/place.def flow/picture.py)

$(FLOW_PLACE_PICTURE): $(FLOW_BUILD)/picture.inputs
	$(call flow_run,picture,klayout -zz -r flow/picture.py -rd build=$(FLOW_BUILD))

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_PLACED_ODB)
	$(call flow_run,check_floorplan,$(FLOW_OPENROAD) scripts/check_floorplan.tcl)

# Cell counts for one and two engines
flow-cell-count:
	@for engines in 1 2; do \
	  $(MAKE) --no-print-directory FLOW_BUILD=$(FLOW_BUILD)/count_$$engines NUM_ENGINES=$$engines flow-synth || exit 1; \
	done
	@grep -H -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(FLOW_BUILD)/count_*/synth/stat_*.txt

flow-clean:
	rm -rf $(FLOW_BUILD)

flow-always:

# Clock tree, timing repair and global route
FLOW_CTS_ODB = $(FLOW_BUILD)/cts.odb
FLOW_CTS_REPORT = $(FLOW_BUILD)/reports/cts_timing.txt
FLOW_CTS_PICTURE = $(FLOW_BUILD)/reports/cts_arrivals.png
FLOW_GRT_ODB = $(FLOW_BUILD)/grt.odb

.PHONY: flow-cts flow-grt

flow-cts: $(FLOW_CTS_ODB) $(FLOW_CTS_REPORT) $(FLOW_CTS_PICTURE)
flow-grt: $(FLOW_GRT_ODB)

# Clock trees and repair at both corners
$(FLOW_BUILD)/cts.inputs: $(FLOW_PLACED_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/cts.tcl flow/clock.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_CTS_ODB): $(FLOW_BUILD)/cts.inputs
	$(call flow_run,cts,$(FLOW_OPENROAD) flow/cts.tcl)

# Clock tree reports in a session of their own
$(FLOW_BUILD)/report_cts.inputs: $(FLOW_CTS_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/report_cts.tcl flow/clock.tcl $(FLOW_COMMON) $(FLOW_SDC))

$(FLOW_CTS_REPORT): $(FLOW_BUILD)/report_cts.inputs
	$(call flow_run,report_cts,$(FLOW_OPENROAD) flow/report_cts.tcl)

$(FLOW_BUILD)/cts_picture.inputs: $(FLOW_CTS_REPORT) flow-always
	$(call flow_inputs,$(FLOW_BUILD)/reports/cts_arrivals.csv flow/clock_picture.py)

$(FLOW_CTS_PICTURE): $(FLOW_BUILD)/cts_picture.inputs
	$(call flow_run,cts_picture,python3 flow/clock_picture.py $(FLOW_BUILD))

# Global route
$(FLOW_BUILD)/grt.inputs: $(FLOW_CTS_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/route_global.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_GRT_ODB): $(FLOW_BUILD)/grt.inputs
	$(call flow_run,grt,$(FLOW_OPENROAD) flow/route_global.tcl)

# Final global route of the repaired design, in a session of its own
FLOW_GRT_FINAL_ODB = $(FLOW_BUILD)/grt_final.odb

.PHONY: flow-grt-final

flow-grt-final: $(FLOW_GRT_FINAL_ODB)

$(FLOW_BUILD)/grt_final.inputs: $(FLOW_GRT_ODB) flow-always
	$(call flow_inputs,$(FLOW_BUILD)/grt_repaired.odb flow/route_global_final.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_GRT_FINAL_ODB): $(FLOW_BUILD)/grt_final.inputs
	$(call flow_run,grt_final,$(FLOW_OPENROAD) flow/route_global_final.tcl)

# Detailed route, final views and stream
FLOW_ROUTE_ODB = $(FLOW_BUILD)/route.odb
FLOW_FINAL_ODB = $(FLOW_BUILD)/final.odb
FLOW_FINAL_GDS = $(FLOW_BUILD)/final.gds
FLOW_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_LEFS = $(FLOW_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(FLOW_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/sg13g2_sram/lef/$(macro).lef)
FLOW_GDS_CELLS = $(FLOW_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/sg13g2_sram/gds/$(macro).gds)

.PHONY: flow-route flow-final flow-gds

flow-route: $(FLOW_ROUTE_ODB)
flow-final: $(FLOW_FINAL_ODB)
flow-gds: $(FLOW_FINAL_GDS)

$(FLOW_BUILD)/route.inputs: $(FLOW_GRT_FINAL_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/route_detail.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_ROUTE_THREADS))

$(FLOW_ROUTE_ODB): $(FLOW_BUILD)/route.inputs
	$(call flow_run,route,openroad -threads $(FLOW_ROUTE_THREADS) -no_init -no_splash -exit flow/route_detail.tcl)

# Finish a detailed route whose stage stopped after its first pass
# route_detail.tcl saves route_first.odb after the router's bounded iterations and before antenna repair. When a
# session ends in the antenna part, route_resume.tcl runs that part from the saved database, at the thread count of
# the route's input record. The record must be unchanged and older than the database: the target recomputes it
# first, so any change of the route's inputs, its thread count included, fails the resume and leaves the full stage.
.PHONY: flow-route-resume

flow-route-resume: $(FLOW_BUILD)/route.inputs
	@test -f $(FLOW_BUILD)/route_first.odb -a $(FLOW_BUILD)/route_first.odb -nt $(FLOW_BUILD)/route.inputs || \
	  { echo "flow: no first route newer than the route's input record; run the route stage"; exit 1; }
	@test ! -f $(FLOW_ROUTE_ODB) || { echo "flow: $(FLOW_ROUTE_ODB) exists; nothing to resume"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs
	@set -o pipefail; start=$$(date +%s); \
	$(FLOW_ENV) openroad -threads $(FLOW_ROUTE_THREADS) -no_init -no_splash -exit flow/route_resume.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/route_resume.log; status=$$?; \
	echo "flow: route_resume took $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(FLOW_BUILD)/logs/route_resume.log; \
	[ $$status -eq 0 ] || rm -f $(FLOW_ROUTE_ODB); \
	exit $$status

# Extraction of the route, and the timing ECO on it
FLOW_ROUTE_SPEF = $(FLOW_BUILD)/route.spef
FLOW_ECO_ODB = $(FLOW_BUILD)/eco.odb

.PHONY: flow-eco

flow-eco: $(FLOW_ECO_ODB)

$(FLOW_BUILD)/extract.inputs: $(FLOW_ROUTE_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/extract.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_ROUTE_SPEF): $(FLOW_BUILD)/extract.inputs
	$(call flow_run,extract,$(FLOW_OPENROAD) flow/extract.tcl)

$(FLOW_BUILD)/eco.inputs: $(FLOW_ROUTE_ODB) $(FLOW_ROUTE_SPEF) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_ECO_THREADS))

$(FLOW_ECO_ODB): $(FLOW_BUILD)/eco.inputs
	$(call flow_run,eco,openroad -threads $(FLOW_ECO_THREADS) -no_init -no_splash -exit flow/eco.tcl)

# Route the ECO's leftovers in a session of their own
FLOW_ECO_ROUTE_ODB = $(FLOW_BUILD)/eco_route.odb

$(FLOW_BUILD)/eco_route.inputs: $(FLOW_ECO_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_ECO_THREADS))

$(FLOW_ECO_ROUTE_ODB): $(FLOW_BUILD)/eco_route.inputs
	$(call flow_run,eco_route,openroad -threads $(FLOW_ECO_THREADS) -no_init -no_splash -exit flow/eco_route.tcl)

# Extraction of the ECO's route, and the clock trim and sizing ECO on it
FLOW_ECO_ROUTE_SPEF = $(FLOW_BUILD)/eco_route.spef
FLOW_ECO_TRIM_ODB = $(FLOW_BUILD)/eco_trim.odb

.PHONY: flow-eco-trim

flow-eco-trim: $(FLOW_ECO_TRIM_ODB)

$(FLOW_BUILD)/extract_eco.inputs: $(FLOW_ECO_ROUTE_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/extract_eco.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_ECO_ROUTE_SPEF): $(FLOW_BUILD)/extract_eco.inputs
	$(call flow_run,extract_eco,$(FLOW_OPENROAD) flow/extract_eco.tcl)

$(FLOW_BUILD)/eco_trim.inputs: $(FLOW_ECO_ROUTE_ODB) $(FLOW_ECO_ROUTE_SPEF) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/eco_trim.tcl flow/clock.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_ECO_THREADS))

$(FLOW_ECO_TRIM_ODB): $(FLOW_BUILD)/eco_trim.inputs
	$(call flow_run,eco_trim,openroad -threads $(FLOW_ECO_THREADS) -no_init -no_splash -exit flow/eco_trim.tcl)

$(FLOW_BUILD)/final.inputs: $(FLOW_ECO_TRIM_ODB) flow-always
	$(call flow_inputs,$(filter-out flow-always,$^) flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC),threads=$(FLOW_THREADS))

$(FLOW_FINAL_ODB): $(FLOW_BUILD)/final.inputs
	$(call flow_run,final,$(FLOW_OPENROAD) flow/final.tcl)

# Routed layout picture
FLOW_FINAL_PICTURE = $(FLOW_BUILD)/reports/final.png

.PHONY: flow-final-picture

flow-final-picture: $(FLOW_FINAL_PICTURE)

$(FLOW_BUILD)/final_picture.inputs: $(FLOW_FINAL_ODB) flow-always
	$(call flow_inputs,$(FLOW_BUILD)/final.def flow/picture.py)

$(FLOW_FINAL_PICTURE): $(FLOW_BUILD)/final_picture.inputs
	$(call flow_run,final_picture,klayout -zz -r flow/picture.py -rd build=$(FLOW_BUILD) -rd stage=final)

# Stream the GDS from the final DEF with the kit's cell and SRAM layouts
# The technology file is written with absolute LEF paths, since KLayout reads relative ones from the DEF's folder.
# The kit's SRAM layouts hold eight bit-kit cells that are empty by design, and the stream stops on an empty cell
# unless it is named (the platform names the same eight).
FLOW_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(FLOW_BUILD)/gds.inputs: $(FLOW_FINAL_ODB) flow-always
	$(call flow_inputs,$(FLOW_BUILD)/final.def $(FLOW_PLATFORM)/sg13g2.lyt)

$(FLOW_FINAL_GDS): $(FLOW_BUILD)/gds.inputs
	$(call flow_run,gds_tech,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(abspath $(FLOW_BUILD))/klayout.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(FLOW_BUILD)) --map-files $(FLOW_PLATFORM)/sg13g2.map)
	$(call flow_run,gds,GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=brume -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(abspath $(FLOW_BUILD))/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
