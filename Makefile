# ------------------------------------------------------------------
# Makefile  Build targets for the nacrite block
# ------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD      ?= build
RTL_FILES  ?= $(filter-out rtl/%_tb.v,$(wildcard rtl/*.v))
PLATFORM   := $(FLOW_HOME)/platforms/asap7
OPENROAD   := openroad -no_init -exit
FLOW_ENV   := LIB_DIR=$(BUILD)/lib BUILD_DIR=$(BUILD) SYNTH_DIR=$(BUILD)/synth

COMMON_TCL := flow/setup.tcl flow/settings.tcl
SDC_FILES  := $(wildcard constraints/*.sdc)

# Each stage runs again when the content of its inputs changes. A stamp holds
# the sha256 of the inputs and is rewritten only when that list differs, so
# make compares stamps by content rather than by the inputs' dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan pdn global_place place check ci-place \
        check-floorplan check-final check-floorplan-negative image clean FORCE \
        bench function early ci signoff stage-report throughput throughput-selftest

all: place check-floorplan

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

LIB_NAMES := $(foreach corner,SS FF TT,$(foreach vt,LVT RVT SLVT, \
    asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
    asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120 \
    asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123))

$(BUILD)/stamps/lib.sha256: FORCE
	@mkdir -p $(@D)
	@echo "$(LIB_NAMES)" | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/lib/.done: $(BUILD)/stamps/lib.sha256
	mkdir -p $(@D)
	for name in $(LIB_NAMES); do \
	    if [ -f $(PLATFORM)/lib/NLDM/$$name.lib.gz ]; then \
	        gunzip -c $(PLATFORM)/lib/NLDM/$$name.lib.gz > $(@D)/$$name.lib; \
	    else \
	        cp $(PLATFORM)/lib/NLDM/$$name.lib $(@D)/$$name.lib; \
	    fi; \
	done
	touch $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(BUILD)/stamps/synth.sha256: $(RTL_FILES) flow/synth.tcl $(BUILD)/stamps/lib.sha256 FORCE
	$(stamp)

$(BUILD)/synth/nacrite.v: $(BUILD)/stamps/synth.sha256 $(BUILD)/lib/.done
	mkdir -p $(@D)
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -A1 "Number of cells" $(BUILD)/synth/synth_stat.txt | head -2 || true

synth: $(BUILD)/synth/nacrite.v

# ------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------

$(BUILD)/stamps/floorplan.sha256: $(BUILD)/synth/nacrite.v flow/floorplan.tcl $(COMMON_TCL) \
        constraints/pin_order.txt FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sha256
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/stamps/pdn.sha256: $(BUILD)/floorplan.odb flow/pdn.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.sha256
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 \
	    || { tail -20 $(BUILD)/pdn.log; exit 1; }

$(BUILD)/stamps/global_place.sha256: $(BUILD)/pdn.odb flow/global_place.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.sha256
	$(FLOW_ENV) $(OPENROAD) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 \
	    || { tail -20 $(BUILD)/global_place.log; exit 1; }

$(BUILD)/stamps/place.sha256: $(BUILD)/global_place.odb flow/place.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/placed.odb: $(BUILD)/stamps/place.sha256
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 \
	    || { tail -20 $(BUILD)/place.log; exit 1; }

floorplan:    $(BUILD)/floorplan.odb
pdn:          $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place:        $(BUILD)/placed.odb

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Constraints, macro legality and supplies, then the floorplan and scan targets
check: $(BUILD)/placed.odb
	for mode in func shift; do \
	    $(FLOW_ENV) CHECK_DB=$(BUILD)/placed.odb CHECK_MODE=$$mode $(OPENROAD) flow/check_placed.tcl; \
	done

# CI stops at global placement to stay within its time budget
ci-place: $(BUILD)/global_place.odb
	for mode in func shift; do \
	    $(FLOW_ENV) CHECK_DB=$(BUILD)/global_place.odb CHECK_MODE=$$mode $(OPENROAD) flow/check_placed.tcl; \
	done
	$(FLOW_ENV) CHECK_DB=$(BUILD)/floorplan.odb CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl
	$(FLOW_ENV) CHECK_DB=$(BUILD)/global_place.odb CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/placed.odb
	$(FLOW_ENV) CHECK_DB=$(BUILD)/floorplan.odb CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl
	$(FLOW_ENV) CHECK_DB=$(BUILD)/placed.odb CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database with u_ref moved 5 um west of its corner
$(BUILD)/negative/macro_moved.odb: $(BUILD)/global_place.odb
	mkdir -p $(@D)
	printf '%s\n' \
	    'read_db $<' \
	    'set macro [[ord::get_db_block] findInst u_ref.u_macro]' \
	    'lassign [$$macro getLocation] x y' \
	    '$$macro setPlacementStatus PLACED' \
	    '$$macro setLocation [expr {$$x - 5000}] $$y' \
	    '$$macro setPlacementStatus FIRM' \
	    'write_db $@' > $(@D)/move_macro.tcl
	$(OPENROAD) $(@D)/move_macro.tcl > $(@D)/move_macro.log 2>&1

check-floorplan-negative: $(BUILD)/negative/macro_moved.odb
	if $(FLOW_ENV) CHECK_DB=$< CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD)/negative/check.log 2>&1; then \
	    echo "check_floorplan passed a database with a moved macro"; exit 1; \
	fi
	grep "FAIL.*u_ref" $(BUILD)/negative/check.log

# ------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------

include flow/backend.mk
include flow/handoff.mk
include flow/metal_eco.mk

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

SIGNOFF := signoff run signoff/nacrite.toml

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(BUILD)/global_place.odb
	$(SIGNOFF) --early $(BUILD)/global_place.odb --out $(BUILD)/signoff/early

# Continuous integration: function checks, the flow through global
# placement with its checks, the early sign-off and the check self-tests
ci: function ci-place early check-floorplan-negative check-refill

# Everything from a clean checkout to GDS, then the whole sign-off and the
# project's own checks
check-final: $(BUILD)/final/nacrite.odb
	$(FLOW_ENV) CHECK_DB=$< CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl

SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff: handoff checks check-floorplan check-final
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/nacrite

# Worst paths of the carry-save, normalize, tap-read and hold-enable stages
stage-report: $(BUILD)/placed.odb
	$(FLOW_ENV) STAGE_DB=$< STAGE_REPORT=$(BUILD)/reports/place_stages.rpt \
	    $(OPENROAD) flow/report_stages.tcl > $(BUILD)/report_stages.log 2>&1 \
	    || { tail -20 $(BUILD)/report_stages.log; exit 1; }
	grep -E "^==|slack" $(BUILD)/reports/place_stages.rpt

# ------------------------------------------------------------------
# Throughput against the hypothesis step
# ------------------------------------------------------------------

# The sustained workload at 1/4, 1/2 and 1 pixel per hypothesis. The bench
# holds only the first to its rate, and the report prints all three. Seed 1
# is the one the sign-off's bench runs use.
THROUGHPUT       := $(BUILD)/throughput
THROUGHPUT_CASES := workload workload_half workload_pixel
THROUGHPUT_JOBS  ?= 4
THROUGHPUT_RUN   := +verilator+seed+1 +test=workload +period_ns=0.9375
BENCH_SOURCES    := tb/models/ICGx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v \
                    tb/models/fakeram7_256x32.v $(RTL_FILES) tb/nacrite_tb.sv

$(THROUGHPUT)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module nacrite_tb --Mdir $(@D) -o bench -j $(THROUGHPUT_JOBS) $^ \
	    > $(THROUGHPUT)/build.log 2>&1 || { tail -20 $(THROUGHPUT)/build.log; exit 1; }

throughput: $(THROUGHPUT)/obj/bench
	for name in $(THROUGHPUT_CASES); do \
	    $< $(THROUGHPUT_RUN) +case=$$name > $(THROUGHPUT)/$$name.log 2>&1 \
	        || { tail -20 $(THROUGHPUT)/$$name.log; exit 1; }; \
	done
	python3 tb/throughput.py $(foreach name,$(THROUGHPUT_CASES),$(THROUGHPUT)/$(name).log)

# The report must reject a run whose first expected cost is wrong
throughput-selftest: $(THROUGHPUT)/obj/bench
	rm -rf $(THROUGHPUT)/selftest
	mkdir -p $(THROUGHPUT)/selftest/short
	cp tests/cases/short/*.hex $(THROUGHPUT)/selftest/short/
	awk 'NR == 3 {last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0")} {print}' \
	    tests/cases/short/costs.hex > $(THROUGHPUT)/selftest/short/costs.hex
	! cmp -s tests/cases/short/costs.hex $(THROUGHPUT)/selftest/short/costs.hex
	$< $(THROUGHPUT_RUN) +cases=$(THROUGHPUT)/selftest +case=short > $(THROUGHPUT)/selftest/short.log 2>&1
	if python3 tb/throughput.py $(THROUGHPUT)/selftest/short.log > $(THROUGHPUT)/selftest/report.log; then \
	    cat $(THROUGHPUT)/selftest/report.log; exit 1; fi
	grep "^throughput: FAIL short" $(THROUGHPUT)/selftest/report.log
	@echo "throughput-selftest: PASS, the report rejected a run with a wrong cost"

# ------------------------------------------------------------------
# Pictures and cleaning
# ------------------------------------------------------------------

image: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.odb
	printf '%s\n' 'read_db $<' \
	    'save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@' \
	    > $(BUILD)/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) $(BUILD)/image.tcl > $(BUILD)/image.log 2>&1

clean:
	rm -rf $(BUILD)/*

FORCE:
