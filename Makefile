# ibecc build

include tools/tools.mk
include model/model.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build/flow
export FLOW_OUT := $(BUILD)

# RTL files from design.json, packages first without it; the memory models are not synthesized
ifneq ($(wildcard design.json),)
RTL := $(filter-out model/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
RTL := rtl/ibecc_pkg.sv $(filter-out rtl/ibecc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC := $(sort $(wildcard constraints/*.sdc))

# Record a hash of the inputs; the stamp changes only when their content does
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: synth floorplan place picture routed-picture check-floorplan check-floorplan-fails early equivalence ci-flow FORCE

# Synthesis
synth: $(BUILD)/synth/ibecc.v

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk)

$(BUILD)/synth/ibecc.v: $(BUILD)/synth.stamp
	@rm -rf $(BUILD)/synth.new && mkdir -p $(BUILD)/synth.new
	$(SYNTHESIS) $(BUILD)/synth.new/ibecc.v $(BUILD)/synth.new/stages $(RTL) > $(BUILD)/synth.new/synth.log 2>&1 || { tail -20 $(BUILD)/synth.new/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(BUILD)/synth.new/synth.log | tee $(BUILD)/synth.new/summary.txt
	@rm -rf $(BUILD)/synth && mv $(BUILD)/synth.new $(BUILD)/synth

# Floorplan, grid, pins and scan swap; every layout stage reads the setup and the router hooks
SETUP_TCL := flow/setup.tcl tools/layout_hooks.tcl
FLOORPLAN_TCL := $(SETUP_TCL) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.stamp: $(BUILD)/synth/ibecc.v FORCE
	$(call stamp,$(BUILD)/synth/ibecc.v $(SDC) $(FLOORPLAN_TCL))

$(BUILD)/floorplan.def: $(BUILD)/floorplan.stamp
	NETLIST=$(BUILD)/synth/ibecc.v $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|macros|pins|scan_swap):" $(BUILD)/floorplan.log

# Placement, scan stitching and the placed timing
PLACE_TCL := $(SETUP_TCL) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl

place: $(BUILD)/place.def

$(BUILD)/place.stamp: $(BUILD)/floorplan.def FORCE
	$(call stamp,$(BUILD)/floorplan.def $(SDC) $(PLACE_TCL))

$(BUILD)/place.def: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -E "^(place|spares|scan_stitch):|^(worst slack|tns) " $(BUILD)/place.log
	@sed -n "/^Group   /,/^$$/p" $(BUILD)/place.log

# Clock trees, repair after the trees and the timing at SS
CTS_TCL := $(SETUP_TCL) flow/cts.tcl

.PHONY: cts clock-report

cts: $(BUILD)/cts.def

$(BUILD)/cts.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/place.def $(SDC) $(CTS_TCL))

$(BUILD)/cts.def: $(BUILD)/cts.stamp
	CORNERS="slow fast" $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep -E "^cts:|^(worst slack|tns) " $(BUILD)/cts.log

# Global routing with repair, then detailed routing, fill and the final views
GLOBAL_ROUTE_TCL := $(SETUP_TCL) flow/global_route.tcl
DETAIL_ROUTE_TCL := $(SETUP_TCL) flow/detail_route.tcl

.PHONY: global-route route gds

global-route: $(BUILD)/global_route.odb

$(BUILD)/global_route.stamp: $(BUILD)/cts.def FORCE
	$(call stamp,$(BUILD)/cts.def $(SDC) $(GLOBAL_ROUTE_TCL))

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	CORNERS="slow fast" $(LAYOUT) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 || { tail -20 $(BUILD)/global_route.log; exit 1; }
	@grep -E "^global_route:|^(worst slack|tns) |Total overflow|overflow" $(BUILD)/global_route.log | tail -20

route: $(BUILD)/final.def

$(BUILD)/detail_route.stamp: $(BUILD)/global_route.odb FORCE
	$(call stamp,$(BUILD)/global_route.odb $(SDC) $(DETAIL_ROUTE_TCL))

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.stamp
	$(LAYOUT) flow/detail_route.tcl > $(BUILD)/detail_route.log 2>&1 || { tail -20 $(BUILD)/detail_route.log; exit 1; }
	@grep -E "^detail_route:|DRT-9910" $(BUILD)/detail_route.log

# Repair timing on the extracted wires of the routed design, at both corners
TIMING_ECO_TCL := $(SETUP_TCL) flow/timing_eco.tcl

.PHONY: timing-eco

timing-eco: $(BUILD)/timing_eco.odb

$(BUILD)/timing_eco.stamp: $(BUILD)/detail_route.odb FORCE
	$(call stamp,$(BUILD)/detail_route.odb $(SDC) $(TIMING_ECO_TCL))

$(BUILD)/timing_eco.odb: $(BUILD)/timing_eco.stamp
	CORNERS="slow fast" $(LAYOUT) flow/timing_eco.tcl > $(BUILD)/timing_eco.log 2>&1 || { tail -20 $(BUILD)/timing_eco.log; exit 1; }
	@grep -E "^timing_eco:|^(worst slack|tns) " $(BUILD)/timing_eco.log

# Reroute the nets with router violations, fill, and write the final design
ROUTE_ECO_TCL := $(SETUP_TCL) flow/route_eco.tcl

$(BUILD)/route_eco.stamp: $(BUILD)/timing_eco.odb FORCE
	$(call stamp,$(BUILD)/timing_eco.odb $(ROUTE_ECO_TCL))

$(BUILD)/final.def: $(BUILD)/route_eco.stamp
	$(LAYOUT) flow/route_eco.tcl > $(BUILD)/route_eco.log 2>&1 || { tail -20 $(BUILD)/route_eco.log; exit 1; }
	@grep -E "^route_eco:" $(BUILD)/route_eco.log

# Stream the final DEF with the cells' layouts; the memories have abstracts only, so their cells stay empty
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(memory).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final.gds

$(BUILD)/klayout.lyt:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(CELL_LEFS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ibecc -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$(BUILD)/final.new.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@mv $(BUILD)/final.new.gds $@
	@grep -E "ERROR|WARNING" $(BUILD)/gds.log | head -20; ls -l $@

# Hand-off views: GDS, abstract, timing views and parasitics at SS and FF, netlist and constraints
.PHONY: views handoff

views: $(BUILD)/views/ibecc_fast.lib

$(BUILD)/views/ibecc_slow.lib: $(BUILD)/final.def flow/views.tcl
	CORNERS=slow $(LAYOUT) flow/views.tcl > $(BUILD)/views_slow.log 2>&1 || { tail -20 $(BUILD)/views_slow.log; exit 1; }
	@grep "^views:" $(BUILD)/views_slow.log

$(BUILD)/views/ibecc_fast.lib: $(BUILD)/views/ibecc_slow.lib
	CORNERS=fast $(LAYOUT) flow/views.tcl > $(BUILD)/views_fast.log 2>&1 || { tail -20 $(BUILD)/views_fast.log; exit 1; }
	@grep "^views:" $(BUILD)/views_fast.log

handoff: $(BUILD)/final.gds views
	@ls -l $(BUILD)/final.gds $(BUILD)/views

# Hand-off views as an integrator reads them: every file, the abstract, the timing views against the block's own
# timing at SS and FF, and the constraints of both modes with the netlist in a timer of their own
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_CHECK ?= build/views-check

.PHONY: check-views check-views-fails

check-views: $(VIEWS_DIR)/ibecc_fast.lib $(VIEWS_GDS)
	@mkdir -p $(VIEWS_CHECK)
	@status=0; for corner in SS FF; do \
	  CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) \
	    $(LAYOUT) scripts/check_views.tcl > $(VIEWS_CHECK)/views_$$corner.log 2>&1; \
	  grep "^check_views:" $(VIEWS_CHECK)/views_$$corner.log; \
	  grep -q "^check_views: PASS" $(VIEWS_CHECK)/views_$$corner.log || { tail -3 $(VIEWS_CHECK)/views_$$corner.log; status=1; }; \
	done; \
	for mode in func shift; do \
	  MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit scripts/check_views_sdc.tcl > $(VIEWS_CHECK)/sdc_$$mode.log 2>&1; \
	  grep "^check_views_sdc:" $(VIEWS_CHECK)/sdc_$$mode.log; \
	  grep -q "^check_views_sdc: PASS" $(VIEWS_CHECK)/sdc_$$mode.log || { tail -3 $(VIEWS_CHECK)/sdc_$$mode.log; status=1; }; \
	done; exit $$status

# Show that the check fails on an abstract with core_req_valid moved to the south edge, and on a timing view
# whose setup arcs of phy_a_rdata[5] are 50 ps too large
check-views-fails: $(VIEWS_DIR)/ibecc_fast.lib $(VIEWS_GDS)
	@rm -rf $(VIEWS_CHECK)/bad && mkdir -p $(VIEWS_CHECK)/bad
	@for view in ibecc_fast.lib ibecc.v ibecc_slow.spef ibecc_fast.spef ibecc_func.sdc ibecc_shift.sdc; do \
	  ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_CHECK)/bad/$$view; done
	awk '/^  PIN core_req_valid$$/ { pin = 1 } pin && /^ *RECT / { $$3 = 0; $$5 = 0.084; pin = 0 } { print }' \
	  $(VIEWS_DIR)/ibecc.lef > $(VIEWS_CHECK)/bad/ibecc.lef
	awk '/pin\("phy_a_rdata\[5\]"\)/ { pin = 1 } pin && /^ *pin\(/ && !/phy_a_rdata\[5\]/ { pin = 0 } \
	  pin && /timing_type/ { setup = /setup_rising/ } !pin { setup = 0 } \
	  setup && /^ *(values\()?"/ { text = ""; rest = $$0; \
	    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { text = text substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 50); \
	      rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = text rest } { print }' $(VIEWS_DIR)/ibecc_slow.lib > $(VIEWS_CHECK)/bad/ibecc_slow.lib
	@if cmp -s $(VIEWS_DIR)/ibecc.lef $(VIEWS_CHECK)/bad/ibecc.lef || cmp -s $(VIEWS_DIR)/ibecc_slow.lib $(VIEWS_CHECK)/bad/ibecc_slow.lib; then \
	  echo "check-views-fails: an edit left its view unchanged"; exit 1; fi
	@if CORNER=SS VIEWS_DIR=$(VIEWS_CHECK)/bad VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) \
	    $(LAYOUT) scripts/check_views.tcl > $(VIEWS_CHECK)/bad.log 2>&1; then \
	  echo "check-views-fails: the check passed the bad views"; exit 1; fi
	@grep -E "^check_views: FAIL (core_req_valid lies .* south edge|phy_a_rdata\[5\] +rclk_a +setup )" $(VIEWS_CHECK)/bad.log
	@test $$(grep -cE "^check_views: FAIL (core_req_valid lies .* south edge|phy_a_rdata\[5\] +rclk_a +setup )" $(VIEWS_CHECK)/bad.log) -eq 2 || { \
	  echo "check-views-fails: the check did not fail on both bad views"; tail -5 $(VIEWS_CHECK)/bad.log; exit 1; }
	@echo "check-views-fails: the check failed as it must"

# Port report and clock report at SS and FF, on the routed design with its extracted parasitics
PORT_REPORT := build/port-report
PORT_DESIGN ?= $(BUILD)/final.odb
PORT_SPEF_SS ?= $(BUILD)/views/ibecc_slow.spef
PORT_SPEF_FF ?= $(BUILD)/views/ibecc_fast.spef
CLOCK_DESIGN ?= $(BUILD)/final.odb
CLOCK_SPEF_SS ?= $(BUILD)/views/ibecc_slow.spef
CLOCK_SPEF_FF ?= $(BUILD)/views/ibecc_fast.spef
REPORT_INPUTS := $(BUILD)/final.def $(BUILD)/views/ibecc_fast.lib

.PHONY: clock-report-fails port-report port-report-fails

# Every clock's sinks by class, clk_core insertion and skew, and the read lanes' rclk insertion and spread,
# one corner a session
clock-report: $(REPORT_INPUTS)
	@mkdir -p $(PORT_REPORT)
	@status=0; for corner in SS:$(CLOCK_SPEF_SS) FF:$(CLOCK_SPEF_FF); do \
	  CORNER=$${corner%%:*} CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_SPEF=$${corner#*:} $(LAYOUT) scripts/clock_report.tcl \
	    > $(PORT_REPORT)/clock_$${corner%%:*}.log 2>&1 || status=1; \
	  grep "^clock_report:" $(PORT_REPORT)/clock_$${corner%%:*}.log || tail -3 $(PORT_REPORT)/clock_$${corner%%:*}.log; \
	done; \
	if [ $$status = 0 ]; then echo "clock-report: PASS at SS and FF"; else echo "clock-report: FAIL"; fi; exit $$status

# Show that the clock report fails on a capture flop taken off its leaf buffer. With the extraction it
# must refuse the moved connection, which has no parasitics. With every net estimated from placement
# instead, it must fail on the spread of lane a0 alone.
clock-report-fails: $(REPORT_INPUTS)
	@mkdir -p $(PORT_REPORT)
	CLOCK_DESIGN=$(CLOCK_DESIGN) BAD_DESIGN=$(PORT_REPORT)/moved_clock.odb $(LAYOUT) scripts/move_capture_clock.tcl \
	  > $(PORT_REPORT)/moved_clock.log 2>&1 || { tail -5 $(PORT_REPORT)/moved_clock.log; exit 1; }
	@grep "^move_capture_clock:" $(PORT_REPORT)/moved_clock.log
	@if CORNER=SS CLOCK_DESIGN=$(PORT_REPORT)/moved_clock.odb CLOCK_SPEF=$(CLOCK_SPEF_SS) $(LAYOUT) scripts/clock_report.tcl \
	  > $(PORT_REPORT)/moved_clock_spef.log 2>&1; then \
	  echo "clock-report-fails: the report passed a clock pin without parasitics"; exit 1; fi
	@grep -E "^clock_report: FAIL the clock net driven by rclk_a has no parasitics" $(PORT_REPORT)/moved_clock_spef.log || { \
	  echo "clock-report-fails: the report failed, but not on the moved connection"; tail -5 $(PORT_REPORT)/moved_clock_spef.log; exit 1; }
	@if CORNER=SS CLOCK_DESIGN=$(PORT_REPORT)/moved_clock.odb CLOCK_SPEF=placement $(LAYOUT) scripts/clock_report.tcl \
	  > $(PORT_REPORT)/moved_clock_placement.log 2>&1; then \
	  echo "clock-report-fails: the report passed a capture flop off its leaf buffer"; exit 1; fi
	@grep -E "^clock_report: rclk_a a0 .* FAIL$$" $(PORT_REPORT)/moved_clock_placement.log && \
	  grep -E "^clock_report: rclk_a a1 .* PASS$$" $(PORT_REPORT)/moved_clock_placement.log || { \
	  echo "clock-report-fails: the report failed, but not on lane a0 alone"; tail -5 $(PORT_REPORT)/moved_clock_placement.log; exit 1; }
	@echo "clock-report-fails: the report failed as it must"

# Read margins and write window per lane and corner, then the tables and verdict in ports.txt
port-report: $(REPORT_INPUTS)
	@mkdir -p $(PORT_REPORT)
	@rm -f $(PORT_REPORT)/ports_ss.tsv $(PORT_REPORT)/ports_ff.tsv
	@for corner in ss:$(PORT_SPEF_SS) ff:$(PORT_SPEF_FF); do \
	  echo "port-report: corner $${corner%%:*}"; \
	  CORNER=$${corner%%:*} PORT_DESIGN=$(PORT_DESIGN) PORT_SPEF=$${corner#*:} PORT_OUT=$(PORT_REPORT) $(LAYOUT) scripts/port_report.tcl \
	    > $(PORT_REPORT)/ports_$${corner%%:*}.log 2>&1 || { grep "^port_report: FAIL" $(PORT_REPORT)/ports_$${corner%%:*}.log || tail -3 $(PORT_REPORT)/ports_$${corner%%:*}.log; }; \
	done
	tclsh scripts/port_tables.tcl "make port-report" $(PORT_REPORT)/ports.txt $(PORT_REPORT)/ports_ss.tsv $(PORT_REPORT)/ports_ff.tsv

# Show that the port report fails on write pins left without output delays, and on tables that lack a
# lane, a corner or a readable line, or that hold a lane outside its window
PORT_FAILS := $(PORT_REPORT)/fails

port-report-fails: $(REPORT_INPUTS)
	@mkdir -p $(PORT_FAILS)/no_write_delay $(PORT_FAILS)/tables
	grep -v "set_output_delay -clock wclk_b" constraints/ibecc_func.sdc > $(PORT_FAILS)/no_write_delay/ibecc_func.sdc
	cp constraints/ibecc_ports.sdc $(PORT_FAILS)/no_write_delay/
	@if CORNER=SS PORT_DESIGN=$(PORT_DESIGN) PORT_SPEF=$(PORT_SPEF_SS) PORT_SDC=$(PORT_FAILS)/no_write_delay/ibecc_func.sdc \
	  PORT_OUT=$(PORT_FAILS)/no_write_delay $(LAYOUT) scripts/port_report.tcl > $(PORT_FAILS)/no_write_delay.log 2>&1; then \
	  echo "port-report-fails: the report ran with unconstrained write pins"; exit 1; fi
	@grep -E "^port_report: FAIL phy_b_w.* has no constrained max path$$" $(PORT_FAILS)/no_write_delay.log || { \
	  echo "port-report-fails: the report failed, but not on the unconstrained pins"; tail -5 $(PORT_FAILS)/no_write_delay.log; exit 1; }
	CORNER=SS PORT_DESIGN=$(PORT_DESIGN) PORT_SPEF=$(PORT_SPEF_SS) PORT_OUT=$(PORT_FAILS)/tables $(LAYOUT) scripts/port_report.tcl \
	  > $(PORT_FAILS)/tables_ss.log 2>&1 || { tail -5 $(PORT_FAILS)/tables_ss.log; exit 1; }
	CORNER=FF PORT_DESIGN=$(PORT_DESIGN) PORT_SPEF=$(PORT_SPEF_FF) PORT_OUT=$(PORT_FAILS)/tables $(LAYOUT) scripts/port_report.tcl \
	  > $(PORT_FAILS)/tables_ff.log 2>&1 || { tail -5 $(PORT_FAILS)/tables_ff.log; exit 1; }
	awk -F '\t' '!($$2 == "b1" && $$3 == "read")' $(PORT_FAILS)/tables/ports_ss.tsv > $(PORT_FAILS)/tables/no_b1_read.tsv
	@if tclsh scripts/port_tables.tcl "make port-report-fails" $(PORT_FAILS)/tables/ports.txt $(PORT_FAILS)/tables/no_b1_read.tsv \
	  $(PORT_FAILS)/tables/no_ff.tsv > $(PORT_FAILS)/missing.log; then \
	  echo "port-report-fails: the tables passed without lane b1's read row and the FF corner"; exit 1; fi
	@grep -E "^port_report: FAIL .* has no read row for lane b1 at SS$$" $(PORT_FAILS)/missing.log && \
	  grep -E "^port_report: FAIL no table for corner FF " $(PORT_FAILS)/missing.log || { \
	  echo "port-report-fails: the tables failed, but not on the missing lane and corner"; cat $(PORT_FAILS)/missing.log; exit 1; }
	awk -F '\t' -v OFS='\t' '$$2 == "a0" && $$3 == "write" { $$8 = "n/a" } { print }' $(PORT_FAILS)/tables/ports_ss.tsv \
	  > $(PORT_FAILS)/tables/unreadable.tsv
	@if tclsh scripts/port_tables.tcl "make port-report-fails" $(PORT_FAILS)/tables/ports.txt $(PORT_FAILS)/tables/unreadable.tsv \
	  $(PORT_FAILS)/tables/ports_ff.tsv > $(PORT_FAILS)/unreadable.log; then \
	  echo "port-report-fails: the tables passed an unreadable margin"; exit 1; fi
	@grep -E "^port_report: FAIL cannot parse line [0-9]+ of .*unreadable.tsv: SS.a0.write." $(PORT_FAILS)/unreadable.log || { \
	  echo "port-report-fails: the tables failed, but not on the unreadable line"; cat $(PORT_FAILS)/unreadable.log; exit 1; }
	awk -F '\t' -v OFS='\t' '$$2 == "b1" && $$3 == "write" { $$8 = "-1.0" } { print }' $(PORT_FAILS)/tables/ports_ss.tsv \
	  > $(PORT_FAILS)/tables/outside.tsv
	@if tclsh scripts/port_tables.tcl "make port-report-fails" $(PORT_FAILS)/tables/ports.txt $(PORT_FAILS)/tables/outside.tsv \
	  $(PORT_FAILS)/tables/ports_ff.tsv > $(PORT_FAILS)/outside.log; then \
	  echo "port-report-fails: the tables passed a write hold margin of -1 ps"; exit 1; fi
	@grep -E "^port_report: FAIL, outside the window: b1 write at SS$$" $(PORT_FAILS)/outside.log || { \
	  echo "port-report-fails: the tables failed, but not on lane b1"; tail -3 $(PORT_FAILS)/outside.log; exit 1; }
	@echo "port-report-fails: the report failed as it must"

# Layout picture
picture: doc/figures/ibecc_placed.png

doc/figures/ibecc_placed.png: $(BUILD)/place.def flow/picture.tcl
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE=$(BUILD)/place.png openroad -no_init -exit flow/picture.tcl
	convert $(BUILD)/place.png -resize 800x $@

routed-picture: doc/figures/ibecc_routed.png

doc/figures/ibecc_routed.png: $(BUILD)/final.def flow/picture.tcl
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/routed.png PICTURE_HIDE="M1 V1 M8 M9 V7 V8" \
	  openroad -no_init -exit flow/picture.tcl
	convert $(BUILD)/routed.png -resize 800x $@

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place.def
	CHECK_DEF=$(BUILD)/place.def openroad -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a pin moved to the wrong edge
check-floorplan-fails: $(BUILD)/place.def
	CHECK_DEF=$(BUILD)/place.def BAD_DEF=$(BUILD)/moved_pin.def openroad -no_init -exit scripts/move_pin.tcl
	@if CHECK_DEF=$(BUILD)/moved_pin.def openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/moved_pin.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a pin on the wrong edge"; exit 1; fi
	@grep "FAIL" $(BUILD)/moved_pin.log
	@echo "check-floorplan-fails: the check failed as it must"

# Constraints and taps before routing
early: $(BUILD)/place.def
	signoff run signoff/ibecc.toml --early $(BUILD)/place.def --out build/signoff-early

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/place.def
	$(EQUIVALENCE) $(BUILD)/place.v $(BUILD)/synth/stages $(BUILD)/equivalence $(RTL)

# Flow through placement with its checks
ci-flow: $(BUILD)/place.def
	MODE=func $(LAYOUT) flow/ci_checks.tcl > $(BUILD)/ci_checks_func.log 2>&1 || { grep "^ci_checks:" $(BUILD)/ci_checks_func.log; exit 1; }
	MODE=shift $(LAYOUT) flow/ci_checks.tcl > $(BUILD)/ci_checks_shift.log 2>&1 || { grep "^ci_checks:" $(BUILD)/ci_checks_shift.log; exit 1; }
	@grep -h "^ci_checks:" $(BUILD)/ci_checks_func.log $(BUILD)/ci_checks_shift.log

# Project checks: control outputs after reset, utilization and SLVT share
CHECKS := build/checks
LAYOUT_DEF ?= $(BUILD)/place.def

.PHONY: reset-x reset-x-fails utilization utilization-fails utilization-floor-fails slvt-share slvt-share-fails

# Control outputs known after reset, and every register read after the release known and at its reset value, in a
# four-state simulation from X
reset-x:
	SIMULATION="$(SIMULATION)" RESET_X_BUILD=$(CHECKS)/reset scripts/reset_x.sh

# Show that the check fails when seq_a_valid loses its reset
reset-x-fails:
	@mkdir -p $(CHECKS)/reset_bad
	sed '/if (rst) begin/,/end else if (fire) begin/{/seq_a_valid_q <= 1.b0;/d}' rtl/ibecc_sched.sv > $(CHECKS)/reset_bad/ibecc_sched.sv
	@if cmp -s rtl/ibecc_sched.sv $(CHECKS)/reset_bad/ibecc_sched.sv; then \
	  echo "reset-x-fails: the edit left ibecc_sched.sv unchanged"; exit 1; fi
	@if SIMULATION="$(SIMULATION)" RESET_X_BUILD=$(CHECKS)/reset_bad scripts/reset_x.sh \
	    rtl/ibecc_sched.sv=$(CHECKS)/reset_bad/ibecc_sched.sv > $(CHECKS)/reset_bad/check.log 2>&1; then \
	  echo "reset-x-fails: the check passed seq_a_valid without its reset"; exit 1; fi
	@grep -q "seq_a_valid is unknown" $(CHECKS)/reset_bad/check.log || { \
	  echo "reset-x-fails: the check failed for another reason, see $(CHECKS)/reset_bad/check.log"; exit 1; }
	@grep -E "is unknown|after reset:" $(CHECKS)/reset_bad/check.log
	@echo "reset-x-fails: the check failed as it must"
	@$(MAKE) --no-print-directory reset-x-count-fails

# Show that the check fails when the return buffer's count of corrected codewords loses its reset, so that the
# register bank adds a count held from before the reset to CNT_CORRECTED
.PHONY: reset-x-count-fails
reset-x-count-fails:
	@mkdir -p $(CHECKS)/reset_count_bad
	sed "s/^\( *\)ev_corrected_count <= '0;\$$/\1;/" rtl/ibecc_return_buf.sv > $(CHECKS)/reset_count_bad/ibecc_return_buf.sv
	@if cmp -s rtl/ibecc_return_buf.sv $(CHECKS)/reset_count_bad/ibecc_return_buf.sv; then \
	  echo "reset-x-count-fails: the edit left ibecc_return_buf.sv unchanged"; exit 1; fi
	@if SIMULATION="$(SIMULATION)" RESET_X_BUILD=$(CHECKS)/reset_count_bad scripts/reset_x.sh \
	    rtl/ibecc_return_buf.sv=$(CHECKS)/reset_count_bad/ibecc_return_buf.sv > $(CHECKS)/reset_count_bad/check.log 2>&1; then \
	  echo "reset-x-count-fails: the check passed the count without its reset"; exit 1; fi
	@grep -q "register CNT_CORRECTED is unknown" $(CHECKS)/reset_count_bad/check.log || { \
	  echo "reset-x-count-fails: the check failed for another reason, see $(CHECKS)/reset_count_bad/check.log"; exit 1; }
	@grep -E "register CNT_CORRECTED|after reset:" $(CHECKS)/reset_count_bad/check.log
	@echo "reset-x-count-fails: the check failed as it must"

# Standard cells, taps and macros over the core; CHECK_ROUTED=1 adds the floor for the routed design
CHECK_ROUTED ?= 0

utilization: $(LAYOUT_DEF)
	@mkdir -p $(CHECKS)
	@CHECK_ROUTED=$(CHECK_ROUTED) CHECK_DEF=$(LAYOUT_DEF) openroad -no_init -exit scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1; \
	  status=$$?; grep -E "^utilization:|ERROR" $(CHECKS)/utilization.log; exit $$status

# Show that the check fails on the same cells in a core cut to its lower four fifths
utilization-fails: $(LAYOUT_DEF)
	@mkdir -p $(CHECKS)
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 > 0.8 * top)' \
	  $(LAYOUT_DEF) $(LAYOUT_DEF) > $(CHECKS)/short_core.def
	@if CHECK_DEF=$(CHECKS)/short_core.def openroad -no_init -exit scripts/utilization.tcl > $(CHECKS)/short_core.log 2>&1; then \
	  echo "utilization-fails: the check passed a core cut to four fifths"; exit 1; fi
	@grep -q "limit 56%, FAIL" $(CHECKS)/short_core.log || { \
	  echo "utilization-fails: the check failed for another reason, see $(CHECKS)/short_core.log"; exit 1; }
	@grep -E "^utilization: (core|[0-9])" $(CHECKS)/short_core.log
	@echo "utilization-fails: the check failed as it must"

# Show that the check fails on a design below the floor, the placed design taken as routed
utilization-floor-fails: $(BUILD)/place.def
	@mkdir -p $(CHECKS)
	@if CHECK_ROUTED=1 CHECK_DEF=$(BUILD)/place.def openroad -no_init -exit scripts/utilization.tcl > $(CHECKS)/floor.log 2>&1; then \
	  echo "utilization-floor-fails: the check passed the placed design as routed"; exit 1; fi
	@grep -q "floor 55.5%, FAIL" $(CHECKS)/floor.log || { \
	  echo "utilization-floor-fails: the check failed for another reason, see $(CHECKS)/floor.log"; exit 1; }
	@grep -E "^utilization: (core|routed|[0-9])" $(CHECKS)/floor.log
	@echo "utilization-floor-fails: the check failed as it must"

# SLVT cells over all standard cells
slvt-share: $(LAYOUT_DEF)
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(LAYOUT_DEF) openroad -no_init -exit scripts/slvt_share.tcl > $(CHECKS)/slvt_share.log 2>&1; \
	  status=$$?; grep -E "^slvt_share:|ERROR" $(CHECKS)/slvt_share.log; exit $$status

# Show that the check fails once every RVT master is rewritten to SLVT
slvt-share-fails: $(LAYOUT_DEF)
	@mkdir -p $(CHECKS)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LAYOUT_DEF) > $(CHECKS)/all_slvt.def
	@if CHECK_DEF=$(CHECKS)/all_slvt.def openroad -no_init -exit scripts/slvt_share.tcl > $(CHECKS)/all_slvt.log 2>&1; then \
	  echo "slvt-share-fails: the check passed a layout without RVT cells"; exit 1; fi
	@grep -q "limit 32%, FAIL" $(CHECKS)/all_slvt.log || { \
	  echo "slvt-share-fails: the check failed for another reason, see $(CHECKS)/all_slvt.log"; exit 1; }
	@grep -E "^slvt_share: [0-9]" $(CHECKS)/all_slvt.log
	@echo "slvt-share-fails: the check failed as it must"

# Scan flush through every chain of a netlist
NETLIST ?= $(BUILD)/place.v

.PHONY: scan-flush scan-flush-fails

$(BUILD)/place.v: $(BUILD)/place.def ;
$(BUILD)/cts.v: $(BUILD)/cts.def ;
$(BUILD)/final.v: $(BUILD)/final.def ;

SCAN_CHAINS ?= $(BUILD)/scan_chains.tsv

scan-flush: $(NETLIST)
	SIMULATION="$(SIMULATION)" scripts/scan_flush.sh $(NETLIST) $(SCAN_CHAINS)

# Show that the flush fails on a chain that skips one flop
scan-flush-fails: $(NETLIST)
	@mkdir -p build/scan-flush
	@if SIMULATION="$(SIMULATION)" scripts/scan_flush.sh --broken 5 $(NETLIST) $(BUILD)/scan_chains.tsv > build/scan-flush/broken.log 2>&1; then \
	  echo "scan-flush-fails: the flush passed a broken chain"; exit 1; fi
	@grep -E "^scan_flush: (chain 5 broken|trace chain 5: FAIL|chain 5 on .*FAIL|FAIL)" build/scan-flush/broken.log
	@grep -qE "^scan_flush: chain 5 on .*FAIL" build/scan-flush/broken.log || { echo "scan-flush-fails: the simulation did not fail on chain 5"; exit 1; }
	@echo "scan-flush-fails: the flush failed on the broken chain as it must"

FORCE:

# Testbench, unit benches and the sign-off groups that need only the sources
.PHONY: bench unit function ci ci-function ci-tests ci-layout signoff

bench:
	tests/run_bench.sh

# Mixed phase of the workload for the default seed and seeds 1 to 3, and a demonstration that the check fails
# when every seed must reach 32.01
.PHONY: mixed-seeds mixed-seeds-fails

mixed-seeds:
	scripts/mixed_seeds.sh

mixed-seeds-fails:
	@if MIXED_MIN=32.01 MIXED_BUILD=build/mixed-seeds scripts/mixed_seeds.sh > build/mixed-seeds-fails.log 2>&1; then \
	  echo "mixed-seeds-fails: the check passed a bound of 32.01"; exit 1; fi
	@grep -E "^mixed_seeds: .*at least 32.01, FAIL$$" build/mixed-seeds-fails.log || { \
	  echo "mixed-seeds-fails: the check failed for another reason"; tail -5 build/mixed-seeds-fails.log; exit 1; }
	@echo "mixed-seeds-fails: the check failed as it must"

# Top-level tests at the ports beside the testbench, each with its own failure demonstration
TESTS := drain read_wait read_fifo fifo_worst ctrl ctrl_retry reset_pulse reset_read_valid reset_counters

.PHONY: tests

tests:
	@status=0; for test in $(TESTS); do \
	  echo "tests: $$test"; tests/$$test/run.sh || status=1; \
	done; \
	for test in ctrl ctrl_retry reset_pulse reset_read_valid reset_counters; do \
	  tests/$$test/run.sh fails || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "tests: PASS"; else echo "tests: FAIL"; fi; exit $$status

unit:
	tests/unit/ecc/run.sh
	tests/unit/phy/run.sh
	tests/unit/issue/run.sh
	tests/unit/return/run.sh

function:
	signoff run signoff/ibecc.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# Proofs that the two surviving mutants of the sign-off draw change no output, the proofs of how the decode path
# and the return lines use the check word, and the flush rules that the lookup's proof assumes, checked in every
# testbench run
.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs:
	@failed=0; \
	formal/prove.sh rd_align_s0_late_enable PASS || failed=1; \
	formal/prove.sh lookup_tagread_idle PASS || failed=1; \
	formal/prove.sh decode_check PASS || failed=1; \
	formal/prove.sh return_line PASS || failed=1; \
	tests/flush_rules/run.sh || failed=1; \
	exit $$failed

# Show that the same proofs fail on mutants that change an output or on a weaker guarantee, and the flush rules on
# RTL whose port stays open during a flush
mutant-proofs-fails:
	@failed=0; \
	formal/prove.sh rd_align_s0_late_inverted FAIL || failed=1; \
	formal/prove.sh lookup_retry_squash FAIL || failed=1; \
	formal/prove.sh decode_check_early FAIL || failed=1; \
	formal/prove.sh return_line_one_beat FAIL || failed=1; \
	rm -rf build/flush_rules_fails && mkdir -p build/flush_rules_fails && cp -r rtl build/flush_rules_fails/rtl; \
	sed -i 's/assign port_enable = cfg_enable & drained & ~port_stall;/assign port_enable = cfg_enable \& drained;/' \
	  build/flush_rules_fails/rtl/ibecc_issue.sv; \
	if ! grep -q 'assign port_enable = cfg_enable & drained;' build/flush_rules_fails/rtl/ibecc_issue.sv; then \
	  echo "mutant-proofs-fails: the port stall was not removed"; failed=1; \
	elif RTL_DIR=build/flush_rules_fails/rtl BUILD_DIR=build/flush_rules_fails/build tests/flush_rules/run.sh; then \
	  echo "mutant-proofs-fails: the flush rules passed on an open port"; failed=1; \
	else \
	  echo "mutant-proofs-fails: the flush rules failed as they must"; \
	fi; \
	exit $$failed

# Continuous integration: the function checks, the test of the error counters across rst_n and the flow through
# placement, side by side
ci:
	$(MAKE) -j 3 ci-function ci-tests ci-layout

ci-function:
	scripts/ci_step.sh reset-x $(MAKE) reset-x
	scripts/ci_step.sh reset-x-fails $(MAKE) reset-x-fails
	scripts/ci_step.sh function $(MAKE) function

ci-tests:
	scripts/ci_step.sh reset-counters tests/reset_counters/run.sh
	scripts/ci_step.sh reset-counters-fails tests/reset_counters/run.sh fails

ci-layout:
	scripts/ci_step.sh ci-flow $(MAKE) ci-flow
	scripts/ci_step.sh equivalence $(MAKE) equivalence
	scripts/ci_step.sh check-floorplan $(MAKE) check-floorplan
	scripts/ci_step.sh check-floorplan-fails $(MAKE) check-floorplan-fails
	scripts/ci_step.sh scan-flush $(MAKE) scan-flush
	scripts/ci_step.sh scan-flush-fails $(MAKE) scan-flush-fails
	scripts/ci_step.sh utilization $(MAKE) utilization
	scripts/ci_step.sh utilization-fails $(MAKE) utilization-fails
	scripts/ci_step.sh utilization-floor-fails $(MAKE) utilization-floor-fails
	scripts/ci_step.sh slvt-share $(MAKE) slvt-share
	scripts/ci_step.sh slvt-share-fails $(MAKE) slvt-share-fails
	scripts/ci_step.sh early $(MAKE) early

# Full sign-off: every stage from synthesis to the GDS and the views, the sign-off command with its record, then
# the project's layout checks. The project's simulations and proofs, which need little memory, run one after
# another beside the sign-off run, each with its log in build/signoff-sims. Each step runs even when one before it
# fails. The sign-off command refuses to record in a release run, so a release runs
# `signoff run signoff/ibecc.toml --release` after this, on the same build and commit.
SIGNOFF_JOBS ?= 12
SIGNOFF_SIMS := reset-x unit tests mixed-seeds mixed-seeds-fails mutant-proofs mutant-proofs-fails

signoff: handoff
	@rm -rf build/signoff-sims && mkdir -p build/signoff-sims
	@( for target in $(SIGNOFF_SIMS); do \
	    echo "signoff: $$target started $$(date +%H:%M:%S)" >> build/signoff-sims/progress; \
	    $(MAKE) $$target > build/signoff-sims/$$target.log 2>&1 || echo $$target >> build/signoff-sims/failed; \
	  done; touch build/signoff-sims/done ) &
	@status=0; \
	signoff run signoff/ibecc.toml --out build/signoff -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) check-views check-views-fails || status=1; \
	$(MAKE) scan-flush NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) utilization slvt-share LAYOUT_DEF=$(BUILD)/final.def CHECK_ROUTED=1 || status=1; \
	$(MAKE) clock-report clock-report-fails || status=1; \
	$(MAKE) port-report port-report-fails || status=1; \
	while [ ! -f build/signoff-sims/done ]; do sleep 30; done; \
	for target in $(SIGNOFF_SIMS); do \
	  echo "signoff: $$target"; tail -n 4 build/signoff-sims/$$target.log; \
	done; \
	if [ -f build/signoff-sims/failed ]; then echo "signoff: failed: $$(cat build/signoff-sims/failed)"; status=1; fi; \
	exit $$status

# The top-level tests of release 1.2 on the routed netlist, each built around the gates. Each build takes 15 to 30
# minutes, so make signoff leaves them out; the sign-off command's gate-level runs take the testbench
TB_LIBRARY := model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv \
  model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_tb_pkg.sv tb/ibecc_tb_core.sv tb/ibecc_tb_sequencer.sv tb/ibecc_tb_regs.sv

.PHONY: netlist-benches

netlist-benches: $(BUILD)/final.def
	@status=0; \
	scripts/netlist_bench.sh $(BUILD)/final.v ibecc_drain_tb tests/drain/ibecc_drain_tb.sv || status=1; \
	scripts/netlist_bench.sh $(BUILD)/final.v ibecc_read_wait_tb $(TB_LIBRARY) tb/ibecc_tb_slot_monitor.sv \
	  tests/read_wait/ibecc_read_wait_tb.sv || status=1; \
	scripts/netlist_bench.sh $(BUILD)/final.v ibecc_fifo_bound_tb $(TB_LIBRARY) tests/read_fifo/ibecc_fifo_bound_tb.sv || status=1; \
	exit $$status
