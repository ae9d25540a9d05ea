LEVELS := tdi_slice dose_corrector tdi_feeder
PARTITIONS := tdi_slice dose_corrector
# run 28 signed off release 1.2 with seven threads, and the base layouts
# repeat it exactly only with the same count
THREADS ?= 7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD := openroad -no_init -exit
timed = /usr/bin/time -f "%e s" -o build/$(1)/logs/$(2).time

# The platform overwrites DONT_USE_CELLS, so it is given on the command
# line. DFFHQx4 has no scan twin, and without it flops map to DFFHQN.
# ORFS's synthesis targets must run in order, so its make runs serially
# under make -j.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile

# Every stage depends on a stamp that holds the checksums of its inputs.
# The stamp is rewritten only when a checksum changes, so dates of a fresh
# checkout start nothing. Two makes side by side (CI) may both refresh
# the stamp of release 1.2's RTL, so each writes a file of its own first.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha1sum $(filter-out FORCE,$^) > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: all synth floorplan gpl place views pictures ci ci-flow check-cases FORCE
all: place views

# Release 1.2's RTL, from which every base layout is built: a copy of rtl/
# with release 1.3's change to core_registers taken out again, checked
# against release 1.2's checksums. The copy holds the checksums of its files,
# so that synthesis restarts only when their content changes.
BASE_RTL := build/base_rtl
RELEASE_SUMS := eco/release_1_2.sha1

build/base_rtl.sha: $(wildcard rtl/*.v rtl/*.vh) eco/disable_map.patch $(RELEASE_SUMS) FORCE
	$(stamp)

$(BASE_RTL)/rtl.sha1: build/base_rtl.sha
	rm -rf $(BASE_RTL) && mkdir -p $(BASE_RTL)/rtl
	cp rtl/*.v rtl/*.vh $(BASE_RTL)/rtl/
	patch --quiet --reverse --strip=1 --directory=$(BASE_RTL) < eco/disable_map.patch
	cd $(BASE_RTL) && grep ' rtl/' $(CURDIR)/$(RELEASE_SUMS) | sha1sum --quiet --strict --check
	cd $(BASE_RTL) && sha1sum rtl/* > rtl.sha1

# The checksums of release 1.2: its RTL at commit 9144840, and the final
# layouts of run 28, the build that signed it off (RELEASE_BUILD names that
# build folder). Written once; every later base build must match them.
RELEASE_LAYOUTS := tdi_feeder/6_final.def tdi_slice/6_final.def tdi_slice/6_final.gds \
    dose_corrector/6_final.def dose_corrector/6_final.gds
.PHONY: release-1-2-sums
release-1-2-sums:
	@test -d "$(RELEASE_BUILD)" || { echo "RELEASE_BUILD must name run 28's build folder"; exit 1; }
	rm -rf build/release_1_2 && mkdir -p build/release_1_2
	git archive 9144840 rtl | tar -x -C build/release_1_2
	{ echo "# written by make release-1-2-sums from commit 9144840 and run 28's layouts"; \
	  cd build/release_1_2 && sha1sum rtl/*; \
	  cd $(RELEASE_BUILD) && python3 $(CURDIR)/eco/layout_digest.py $(RELEASE_LAYOUTS); } > $(RELEASE_SUMS)

# The base must be release 1.2's layout, bit for bit, before the top's
# metal-only change is made on it.
base_check = cd build && python3 $(CURDIR)/eco/layout_digest.py $(RELEASE_LAYOUTS) > base_digests.txt && \
    if grep -v -e '^\#' -e ' rtl/' $(CURDIR)/$(1) | diff - base_digests.txt; then \
        echo "base: every layout equals release 1.2's"; \
    else \
        echo "base: the layouts differ from release 1.2's"; exit 1; \
    fi

build/base_check.txt: $(addprefix build/,$(RELEASE_LAYOUTS)) $(RELEASE_SUMS) eco/layout_digest.py
	$(call base_check,$(RELEASE_SUMS)) > $(CURDIR)/$@.new
	mv $@.new $@

.PHONY: base-check-case
base-check-case: $(addprefix build/,$(RELEASE_LAYOUTS))
	@if ( $(call base_check,tests/cases/release_1_2_altered.sha1) ); then \
	    echo "base check: passed an altered checksum"; exit 1; \
	fi
	@echo "base check: failed on an altered checksum, as it must"

# the top ships release 1.3's metal-only change; the partitions ship their
# base layouts
final_stage = $(if $(filter tdi_feeder,$(1)),7_final,6_final)

# stage inputs
SYNTH_INPUTS = flow/common/config.mk flow/$(1)/config.mk $(BASE_RTL)/rtl.sha1
FLOORPLAN_INPUTS = build/$(1)/1_synth.v constraints/$(1).func.sdc \
    flow/common/open.tcl flow/common/floorplan.tcl flow/common/pins.tcl \
    flow/common/scan_swap.tcl flow/common/pdn_partition.tcl \
    $(wildcard flow/$(1)/*.tcl)
GPL_INPUTS = build/$(1)/2_floorplan.odb constraints/$(1).func.sdc flow/$(1)/settings.tcl flow/common/partition_settings.tcl \
    flow/common/open.tcl flow/common/global_place.tcl flow/common/spare_cells.tcl flow/common/scan_stitch.tcl
PLACE_INPUTS = build/$(1)/3_gpl.odb constraints/$(1).func.sdc flow/$(1)/settings.tcl flow/common/partition_settings.tcl \
    flow/common/open.tcl flow/common/place.tcl \
    flow/common/report.tcl
VIEW_INPUTS = build/$(1)/6_final.odb build/$(1)/6_final.spef constraints/$(1).func.sdc flow/$(1)/settings.tcl \
    flow/common/partition_settings.tcl flow/common/open.tcl flow/common/final_views.tcl flow/common/view_outline.tcl
VIEWS = $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
    build/$(level)/$(level)_slow.lib build/$(level)/$(level)_fast.lib build/$(level)/$(level)_typical.lib \
    build/$(level)/$(level)_slow_clock.txt build/$(level)/$(level)_fast_clock.txt)

define level_rules
build/$(1)/synth.sha: $(call SYNTH_INPUTS,$(1)) FORCE
	$$(stamp)

# ORFS synthesis; source paths are dropped from the copy so that its
# content does not depend on where the checkout lies
build/$(1)/1_synth.v: build/$(1)/synth.sha
	@mkdir -p build/$(1)/logs
	$$(call timed,$(1),synth) $$(ORFS) DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
	    SDC_FILE=$$(CURDIR)/constraints/$(1).func.sdc DONT_USE_CELLS="$$(DONT_USE)" \
	    clean_synth do-yosys-canonicalize do-yosys > build/$(1)/logs/synth.log 2>&1
	sed '/(\* src = /d' build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt

build/$(1)/floorplan.sha: $(call FLOORPLAN_INPUTS,$(1)) $(if $(filter tdi_feeder,$(1)),$(VIEWS)) FORCE
	$$(stamp)

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.sha
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(call timed,$(1),floorplan) $$(OPENROAD) flow/common/floorplan.tcl > build/$(1)/logs/floorplan.log 2>&1

build/$(1)/gpl.sha: $(call GPL_INPUTS,$(1)) FORCE
	$$(stamp)

build/$(1)/3_gpl.odb: build/$(1)/gpl.sha
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(call timed,$(1),gpl) $$(OPENROAD) flow/common/global_place.tcl > build/$(1)/logs/gpl.log 2>&1

build/$(1)/place.sha: $(call PLACE_INPUTS,$(1)) FORCE
	$$(stamp)

build/$(1)/3_place.odb: build/$(1)/place.sha
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(call timed,$(1),place) $$(OPENROAD) flow/common/place.tcl > build/$(1)/logs/place.log 2>&1
	@grep '^figures:' build/$(1)/logs/place.log

build/$(1)/picture.txt: build/$(1)/3_place.odb flow/common/picture.tcl
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc \
	    $$(OPENROAD) flow/common/picture.tcl > build/$(1)/logs/picture.log 2>&1

runs/$(1).png: build/$(1)/picture.txt flow/common/picture.py
	klayout -zz -r flow/common/picture.py -rd boxes=$$< -rd image=$$@

# trial global route of the placed level, for congestion; nothing is kept
route-trial-$(1): build/$(1)/3_place.odb
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(call timed,$(1),route_trial) $$(OPENROAD) flow/common/route_trial.tcl > build/$(1)/logs/route_trial.log 2>&1
	@grep -E '^Total' build/$(1)/logs/route_trial.log | tail -1

.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) checks-$(1) route-trial-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
gpl-$(1): build/$(1)/3_gpl.odb
place-$(1): build/$(1)/3_place.odb

# unconstrained endpoints, unmatched SDC names, macro legality, supplies
checks-$(1): build/$(1)/3_gpl.odb
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(OPENROAD) flow/common/checks.tcl 2>&1 | tee build/$(1)/logs/checks.log | grep -E '^(FAIL|checks:)'
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))


synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
gpl: $(foreach level,$(LEVELS),gpl-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
pictures: $(foreach level,$(LEVELS),runs/$(level).png)

# CI: the slice through global placement, held to the flow's checks
ci-flow: checks-tdi_slice

ci:
	scripts/ci.sh

# Each bad input in tests/cases must make the checks fail.
CHECK_CASES := unconstrained_endpoint unmatched_name overlapping_macro open_supply
check-cases: build/tdi_slice/3_gpl.odb
	@for name in $(CHECK_CASES); do \
	    case_file=$$(ls tests/cases/$$name.*); \
	    if [[ $$case_file == *.sdc ]]; then sdc=$$case_file; edit=; \
	    else sdc=constraints/tdi_slice.func.sdc; edit=$$case_file; fi; \
	    if LEVEL=tdi_slice SDC_FILE=$$sdc CHECK_CASE=$$edit THREADS=$(THREADS) \
	        $(OPENROAD) flow/common/checks.tcl > build/tdi_slice/logs/case_$$name.log 2>&1; then \
	        echo "$$name: the checks passed a bad input"; exit 1; \
	    fi; \
	    found=$$(grep -m1 '^FAIL' build/tdi_slice/logs/case_$$name.log) || { \
	        echo "$$name: the checks stopped without naming a failure"; exit 1; }; \
	    echo "$$name: failed as it must, $$found"; \
	done

# Clock tree, routing and the final layout of every level. The tree is
# built at the slow corner, repair loads the slow and fast corners together,
# and reports and views take one corner a session.
CTS_INPUTS = build/$(1)/3_place.odb constraints/$(1).func.sdc flow/$(1)/settings.tcl flow/common/partition_settings.tcl \
    flow/common/open.tcl flow/common/cts.tcl flow/common/scan_restitch.tcl flow/common/clock_leaves.tcl flow/common/partition_feeds.tcl flow/common/repair.tcl \
    flow/common/partition_outputs.tcl
ROUTE_INPUTS = build/$(1)/4_cts.odb constraints/$(1).func.sdc flow/$(1)/settings.tcl flow/common/partition_settings.tcl \
    flow/common/open.tcl flow/common/route.tcl
ECO_INPUTS = build/$(1)/5_route.odb constraints/$(1).func.sdc constraints/$(1).shift.sdc flow/$(1)/settings.tcl flow/common/partition_settings.tcl \
    flow/common/open.tcl flow/common/extract.tcl flow/common/eco_hold.tcl flow/common/eco.sh flow/common/eco_critical.tcl \
    flow/common/clock_trim.tcl flow/common/clock_leaves.tcl flow/common/partition_feeds.tcl flow/common/partition_outputs.tcl
FINISH_INPUTS = build/$(1)/5_eco.odb flow/$(1)/settings.tcl flow/common/partition_settings.tcl flow/common/open.tcl flow/common/finish.tcl
GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
    $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
PARTITION_GDS = $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds)
PARTITION_LEFS = $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/$(level).lef)

# stream LEVEL STAGE: the stage's DEF with the cells' and partitions' GDS
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output build/$(1)/klayout.lyt \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
	    $(if $(filter tdi_feeder,$(1)),$(PARTITION_LEFS)) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=$(1) \
	    -rd in_def=build/$(1)/$(2).def -rd in_files="$(GDS_FILES) $(if $(filter tdi_feeder,$(1)),$(PARTITION_GDS))" -rd seal_file= \
	    -rd out_file=build/$(1)/$(2).gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds_$(2).log 2>&1
endef

define route_rules
build/$(1)/cts.sha: $(call CTS_INPUTS,$(1)) FORCE
	$$(stamp)

build/$(1)/4_cts.odb: build/$(1)/cts.sha
	LEVEL=$(1) CORNER=slow SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(call timed,$(1),cts) $$(OPENROAD) flow/common/cts.tcl > build/$(1)/logs/cts.log 2>&1
	LEVEL=$(1) CORNER=both STAGE_IN=4_1_cts STAGE_OUT=4_cts SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(OPENROAD) flow/common/repair.tcl > build/$(1)/logs/repair_cts.log 2>&1

build/$(1)/route.sha: $(call ROUTE_INPUTS,$(1)) FORCE
	$$(stamp)

build/$(1)/5_route.odb: build/$(1)/route.sha
	LEVEL=$(1) CORNER=both SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(call timed,$(1),route) $$(OPENROAD) flow/common/route.tcl > build/$(1)/logs/route.log 2>&1

build/$(1)/eco.sha: $(call ECO_INPUTS,$(1)) FORCE
	$$(stamp)

# hold repair on the routed level against its extracted parasitics, which
# reads hold some picoseconds off the global route's estimate. The shift
# mode is repaired at the top only: its array ports have no minimum delay
# there, and a partition's scan_in paths would lose the setup that the
# func mode needs. A last func pass repairs the slew of the nets that the
# earlier pass's route lengthened or its hold cells load.
ECO_MODES_tdi_slice := func func
ECO_MODES_dose_corrector := func func
ECO_MODES_tdi_feeder := func shift func
build/$(1)/5_eco.odb: build/$(1)/eco.sha
	rm -f build/$(1)/logs/eco_attempts.log
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) ECO_MODES="$$(ECO_MODES_$(1))" \
	    $$(call timed,$(1),eco) flow/common/eco.sh

build/$(1)/finish.sha: $(call FINISH_INPUTS,$(1)) FORCE
	$$(stamp)

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.spef &: build/$(1)/finish.sha
	LEVEL=$(1) SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	    $$(call timed,$(1),finish) $$(OPENROAD) flow/common/finish.tcl > build/$(1)/logs/finish.log 2>&1

# the LEF paths of the layer setup count from the DEF's folder
build/$(1)/6_final.gds: build/$(1)/6_final.def $(if $(filter tdi_feeder,$(1)),$(PARTITION_GDS))
	$$(call stream,$(1),6_final)

# timing at each corner, read from the extracted parasitics where they exist
report-$(1)-%: build/$(1)/%.odb
	for corner in slow fast; do \
	    LEVEL=$(1) CORNER=$$$$corner STAGE=$$* SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	        $$(OPENROAD) flow/common/stage_report.tcl > build/$(1)/logs/report_$$*_$$$$corner.log 2>&1; \
	    grep '^figures:' build/$(1)/logs/report_$$*_$$$$corner.log; \
	done

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
eco-$(1): build/$(1)/5_eco.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
endef

define view_rules
build/$(1)/views.sha: $(call VIEW_INPUTS,$(1)) FORCE
	$$(stamp)

# Views of the routed partition for the top, one corner a session, or the
# fast view takes the slow clock-to-output.
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib build/$(1)/$(1)_typical.lib \
    build/$(1)/$(1)_slow_clock.txt build/$(1)/$(1)_fast_clock.txt &: build/$(1)/views.sha
	for corner in slow fast typical; do \
	    LEVEL=$(1) CORNER=$$$$corner SDC_FILE=constraints/$(1).func.sdc THREADS=$$(THREADS) \
	        $$(OPENROAD) flow/common/final_views.tcl > build/$(1)/logs/views_$$$$corner.log 2>&1 || exit 1; \
	done

.PHONY: views-$(1)
views-$(1): build/$(1)/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Release 1.3's top: rtl/ synthesized as the base was, compared with the
# base netlists, and the change description applied to the routed base as
# a metal-only change.
ECO_CHANGE := eco/disable_map.eco
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SS_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
COMPARE = python3 eco/compare.py --hold=scan_en=0 --hold=scan_mode=0

build/tdi_feeder/eco_synth.sha: flow/common/config.mk flow/tdi_feeder/config.mk $(wildcard rtl/*.v rtl/*.vh) FORCE
	$(stamp)

build/tdi_feeder/7_synth.v: build/tdi_feeder/eco_synth.sha
	@mkdir -p build/tdi_feeder/logs
	$(call timed,tdi_feeder,eco_synth) $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tdi_feeder/config.mk \
	    SDC_FILE=$(CURDIR)/constraints/tdi_feeder.func.sdc DONT_USE_CELLS="$(DONT_USE)" \
	    RTL_DIR=$(CURDIR)/rtl WORK_HOME=$(CURDIR)/build/tdi_feeder/orfs_eco \
	    clean_synth do-yosys-canonicalize do-yosys > build/tdi_feeder/logs/eco_synth.log 2>&1
	sed '/(\* src = /d' build/tdi_feeder/orfs_eco/results/asap7/tdi_feeder/base/1_2_yosys.v > $@

# The endpoints that the RTL change moves, and proof by simulation that the
# described change, applied to the routed base, differs from the changed
# synthesis only where the routed base differs from its own (the scan
# chains that the flow inserts).
build/tdi_feeder/7_compare.txt: build/tdi_feeder/1_synth.v build/tdi_feeder/7_synth.v build/tdi_feeder/6_final.odb \
    eco/compare.py $(ECO_CHANGE)
	python3 eco/compare.py build/tdi_feeder/1_synth.v build/tdi_feeder/7_synth.v $(KIT_SS_LIBS) > build/tdi_feeder/7_compare_rtl.txt
	$(COMPARE) build/tdi_feeder/1_synth.v build/tdi_feeder/6_final.v $(KIT_SS_LIBS) > build/tdi_feeder/7_compare_base.txt
	$(COMPARE) --change=$(ECO_CHANGE) build/tdi_feeder/7_synth.v build/tdi_feeder/6_final.v $(KIT_SS_LIBS) \
	    > build/tdi_feeder/7_compare_change.txt
	@tail -1 build/tdi_feeder/7_compare_rtl.txt | sed 's/^/compare: synthesis of rtl\/ against the base synthesis, /'
	@if diff build/tdi_feeder/7_compare_base.txt build/tdi_feeder/7_compare_change.txt; then \
	    echo "compare: the change gives the changed synthesis on the routed base" | tee $@; \
	else \
	    echo "compare: the change does not give the changed synthesis"; rm -f $@; exit 1; \
	fi

ECO_METAL_INPUTS = build/tdi_feeder/6_final.odb build/base_check.txt build/tdi_feeder/7_compare.txt $(ECO_CHANGE) \
    constraints/tdi_feeder.func.sdc flow/tdi_feeder/settings.tcl flow/common/partition_settings.tcl \
    flow/common/open.tcl flow/common/eco_metal.tcl flow/common/eco_metal.sh

build/tdi_feeder/eco_metal.sha: $(ECO_METAL_INPUTS) FORCE
	$(stamp)

build/tdi_feeder/7_final.odb build/tdi_feeder/7_final.def build/tdi_feeder/7_final.spef build/tdi_feeder/7_final.v &: \
    build/tdi_feeder/eco_metal.sha
	LEVEL=tdi_feeder STAGE_IN=6_final STAGE_OUT=7_final CHANGE_FILE=$(ECO_CHANGE) \
	    SDC_FILE=constraints/tdi_feeder.func.sdc THREADS=$(THREADS) \
	    $(call timed,tdi_feeder,eco_metal) flow/common/eco_metal.sh

build/tdi_feeder/7_final.gds: build/tdi_feeder/7_final.def $(PARTITION_GDS)
	$(call stream,tdi_feeder,7_final)

.PHONY: eco-metal eco-compare-case
eco-metal: build/tdi_feeder/7_final.gds

# setup and hold through every pin of the change, before and after it
build/tdi_feeder/reports/eco_paths.txt: build/tdi_feeder/7_final.odb flow/common/eco_timing.tcl $(ECO_CHANGE)
	@mkdir -p $(@D)
	for stage in 6_final 7_final; do for mode in func shift; do for corner in slow fast; do \
	    LEVEL=tdi_feeder STAGE=$$stage MODE=$$mode CORNER=$$corner SDC_FILE=constraints/tdi_feeder.func.sdc \
	        THREADS=$(THREADS) CHANGE_FILE=$(ECO_CHANGE) $(OPENROAD) flow/common/eco_timing.tcl \
	        > build/tdi_feeder/logs/eco_paths_$${stage}_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep '^paths:' build/tdi_feeder/logs/eco_paths_$${stage}_$${mode}_$$corner.log; \
	done; done; done > $@.part
	mv $@.part $@

# free routing tracks around every spare group of the routed base
.PHONY: spare-tracks
spare-tracks: build/tdi_feeder/6_final.odb
	env DB=build/tdi_feeder/6_final.odb REPORT=build/checks/spare_tracks.txt openroad -exit -no_init scripts/spare_tracks.tcl \
	    > build/tdi_feeder/logs/spare_tracks.log 2>&1 || { tail -3 build/tdi_feeder/logs/spare_tracks.log; exit 1; }
	@tail -1 build/checks/spare_tracks.txt

# a change description without its memory_refused line must fail the comparison
eco-compare-case: build/tdi_feeder/7_synth.v build/tdi_feeder/6_final.odb
	$(COMPARE) --change=tests/cases/disable_map_partial.eco build/tdi_feeder/7_synth.v build/tdi_feeder/6_final.v \
	    $(KIT_SS_LIBS) > build/tdi_feeder/7_compare_case.txt
	@if diff build/tdi_feeder/7_compare_base.txt build/tdi_feeder/7_compare_case.txt; then \
	    echo "compare: passed a partial change"; exit 1; \
	fi
	@echo "compare: failed on a partial change, as it must"
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# The project's own checks, on the final databases by default. STAGE=3_place
# runs them on the placed ones, where flat timing has no parasitics.
STAGE ?= 6_final
TOP_STAGE = $(if $(filter 6_final,$(STAGE)),7_final,$(STAGE))
OWN_DATABASES = SLICE_DB=build/tdi_slice/$(STAGE).odb CORRECTOR_DB=build/dose_corrector/$(STAGE).odb \
    TOP_DB=build/tdi_feeder/$(TOP_STAGE).odb
OWN_NETLISTS = SLICE_NETLIST=build/tdi_slice/$(STAGE).v CORRECTOR_NETLIST=build/dose_corrector/$(STAGE).v \
    TOP_NETLIST=build/tdi_feeder/$(TOP_STAGE).v $(if $(filter 3_place,$(STAGE)),PARASITICS=none)

.PHONY: own-checks hold-buffers slvt-share partition-area flat-timing scan-shift reset-xstate
own-checks: hold-buffers slvt-share partition-area flat-timing scan-shift reset-xstate

hold-buffers slvt-share partition-area:
	env $(OWN_DATABASES) openroad -exit -no_init -threads 4 scripts/$(subst -,_,$@).tcl

flat-timing:
	env $(OWN_NETLISTS) sta -no_init -exit scripts/flat_timing.tcl

scan-shift:
	for level in $(LEVELS); do \
	    env LEVEL=$$level $(OWN_NETLISTS) openroad -exit -no_init -threads 4 scripts/scan_shift.tcl || exit 1; \
	done

reset-xstate:
	tclsh scripts/reset_xstate.tcl

# feed points of the assumed bumps on the top's M9 straps, for sign-off's
# drop analysis; the file is committed and written again when the grid moves
signoff/tdi_feeder.bumps.toml: build/tdi_feeder/2_floorplan.odb scripts/bump_sources.tcl
	openroad -no_init -exit scripts/bump_sources.tcl > build/tdi_feeder/logs/bumps.log 2>&1

# Every level from its sources to GDS, sign-off on each level, partitions
# first, and the project's own checks. It takes hours and runs outside CI;
# every level is judged even when an earlier one fails. The partitions are
# built and judged side by side with make -j2, and the top is judged after
# both, so that its levels check finds their runs on the GDS it reads.
.PHONY: signoff signoff-levels
signoff:
	$(MAKE) gds-tdi_slice views-tdi_slice gds-dose_corrector views-dose_corrector
	$(MAKE) eco-metal build/tdi_feeder/reports/eco_paths.txt spare-tracks signoff/tdi_feeder.bumps.toml
	status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-levels:
	status=0; \
	for level in $(PARTITIONS); do \
	    signoff run signoff/$$level.toml -j $(THREADS) --out build/signoff/$$level \
	        > build/signoff_$$level.txt 2>&1 & \
	done; \
	wait; \
	signoff run signoff/tdi_feeder.toml -j $(THREADS) --out build/signoff/tdi_feeder \
	    > build/signoff_tdi_feeder.txt 2>&1; \
	for level in $(LEVELS); do \
	    echo "$$level: $$(tail -1 build/signoff_$$level.txt)"; \
	    tail -1 build/signoff_$$level.txt | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

# hand-off views from the final databases
include flow/handoff.mk
