# Release 1.6 layout
# Included by mk/wide.mk. The partition is placed by the Makefile's own stages with GRADE=wide (mk/grade.mk),
# which take release 1.6's RTL, constraints, setup and floorplan. These targets judge the placed partition.

WIDE_MAKE       = $(MAKE) --no-print-directory GRADE=wide
WIDE_LANE_BUILD := build/wide/flow/mrtf_lane
WIDE_REPORTS    := build/wide/reports
WIDE_SDC_DIR    := constraints/wide

.PHONY: wide-lane-place wide-groute-probe wide-lane-report wide-congestion-picture wide-judge \
	wide-check-floorplan wide-check-floorplan-selftest

# partition: synthesis to placement by the Makefile's stages
wide-lane-place: wide-src kit
	$(WIDE_MAKE) lane-place

# the placed partition routed globally without cuts on M4 to M6, by region and layer
wide-groute-probe: wide-lane-place
	$(WIDE_MAKE) wide-groute-probe-run

# placed timing at SS, the read, compare and select path of each SRAM, cells and utilization
wide-lane-report: wide-lane-place
	$(WIDE_MAKE) wide-lane-report-run

# the probe's crowded gcells over the placed partition
wide-congestion-picture: wide-groute-probe
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(WIDE_LANE_BUILD)/5_place/5_place.def \
		PROBE_DIR=$(WIDE_REPORTS) PICTURE=$(WIDE_REPORTS)/congestion.png \
		$(VIEWER) -no_splash -exit flow/wide/congestion_picture.tcl > $(WIDE_REPORTS)/congestion_picture.log 2>&1 \
		|| { tail -5 $(WIDE_REPORTS)/congestion_picture.log; exit 1; }
	grep '^picture:' $(WIDE_REPORTS)/congestion_picture.log

wide-judge: wide-groute-probe wide-lane-report wide-congestion-picture

# The runs below expect GRADE=wide, which the targets above give them.
.PHONY: wide-groute-probe-run wide-lane-report-run
wide-groute-probe-run:
	@test "$(GRADE)" = wide || { echo "$@: run with GRADE=wide"; exit 1; }
	mkdir -p $(WIDE_REPORTS)
	PROBE_DIR=$(WIDE_REPORTS) $(PNR_LANE) flow/wide/groute_probe.tcl > $(WIDE_REPORTS)/groute_probe.log 2>&1 \
		|| { tail -5 $(WIDE_REPORTS)/groute_probe.log; exit 1; }
	grep -A 10 'Final congestion report' $(WIDE_REPORTS)/groute_probe.log
	grep '^probe:' $(WIDE_REPORTS)/groute_probe.log

wide-lane-report-run:
	@test "$(GRADE)" = wide || { echo "$@: run with GRADE=wide"; exit 1; }
	mkdir -p $(WIDE_REPORTS)
	$(PNR_LANE) flow/wide/report.tcl > $(WIDE_REPORTS)/report_func.log 2>&1 \
		|| { tail -5 $(WIDE_REPORTS)/report_func.log; exit 1; }
	grep '^report:\|tns' $(WIDE_REPORTS)/report_func.log

# floorplan and scan of the placed partition, with release 1.6's SRAMs, and the check's own test on it
WIDE_FLOORPLAN_CHECK = FLOORPLAN_SRAM=fakeram7_256x256 FLOORPLAN_SRAM_ORIENTS="MY R0" FLOORPLAN_SRAM_ROWS=1 \
	FLOORPLAN_FLOW_FILES="flow/wide/*.tcl flow/lane_*.tcl" FLOORPLAN_CHECK_DIR=build/wide/check scripts/check_floorplan.sh
wide-check-floorplan: wide-lane-place
	$(WIDE_FLOORPLAN_CHECK) lane $(WIDE_LANE_BUILD)/5_place/5_place.def

wide-check-floorplan-selftest: wide-lane-place
	$(WIDE_FLOORPLAN_CHECK) selftest $(WIDE_LANE_BUILD)/5_place/5_place.def

# The registers' mean latency and the SRAM clock pins at every corner, release 1.5 against release 1.6, from
# each release's final partition. Release 1.6's is WIDE_LANE_FINAL.
WIDE_CLOCK_DIR  := build/wide/clock
WIDE_LANE_FINAL ?= build/wide/spare/mrtf_lane/mrtf_lane.odb
WIDE_CLOCK_TABLE = python3 scripts/lp_clock_table.py --base r15 --new r16 --base-name "release 1.5" \
	--new-name "release 1.6" --base-srams 8 --new-srams 2
.PHONY: wide-clock-report wide-clock-report-selftest
wide-clock-report: lp-lane
	mkdir -p $(WIDE_CLOCK_DIR)
	@for corner in SS TT FF; do \
		for release in r15 r16; do \
			if [ $$release = r15 ]; then \
				database=$(LP_LANE_DIR)/mrtf_lane.odb; sdc=$(STR8_SDC_DIR); \
				macros="CLOCK_REPORT_SRAM=fakeram_256x64 CLOCK_REPORT_SRAMS=8"; \
			else \
				database=$(WIDE_LANE_FINAL); sdc=$(WIDE_SDC_DIR); macros=""; \
			fi; \
			$(STAGE) $(WIDE_STAMPS)/clock_$${release}_$$corner "flow/wide/clock_report.tcl $$sdc/mrtf_lane_func.sdc $$database" \
				"CORNER=$$corner CLOCK_REPORT_DB=$$database CLOCK_REPORT_OUT=$(WIDE_CLOCK_DIR)/$${release}_$$corner.tsv $$macros \
				$(ECO_ENV) SDC_DIR=$$sdc $(PNR_ECO) flow/wide/clock_report.tcl > $(WIDE_CLOCK_DIR)/$${release}_$$corner.log 2>&1" \
				|| exit 1; \
		done; \
	done
	$(WIDE_CLOCK_TABLE) $(WIDE_CLOCK_DIR) --out $(WIDE_CLOCK_DIR)/table.md

# the table on a bad input: release 1.6's SS mean latency moved by 3 ps must fail
wide-clock-report-selftest: wide-clock-report
	rm -rf $(WIDE_CLOCK_DIR)/selftest
	mkdir -p $(WIDE_CLOCK_DIR)/selftest
	cp $(WIDE_CLOCK_DIR)/r1[56]_*.tsv $(WIDE_CLOCK_DIR)/selftest/
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "registers" { $$4 = sprintf("%.2f", $$4 + 3.0) } { print }' \
		$(WIDE_CLOCK_DIR)/r16_SS.tsv > $(WIDE_CLOCK_DIR)/selftest/r16_SS.tsv
	@if $(WIDE_CLOCK_TABLE) $(WIDE_CLOCK_DIR)/selftest --out $(WIDE_CLOCK_DIR)/selftest/table.md \
		> $(WIDE_CLOCK_DIR)/selftest/run.log 2>&1; then \
		echo "wide clock report self-test: FAIL the table passed a 3 ps shift"; exit 1; \
	elif grep -q '^clock table: FAIL SS mean latency moved' $(WIDE_CLOCK_DIR)/selftest/run.log; then \
		echo "wide clock report self-test: PASS $$(grep '^clock table: FAIL' $(WIDE_CLOCK_DIR)/selftest/run.log)"; \
	else \
		echo "wide clock report self-test: FAIL the table stopped for another reason"; cat $(WIDE_CLOCK_DIR)/selftest/run.log; exit 1; \
	fi
