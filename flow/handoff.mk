# The hand-off is taken from the final databases as they stand. No rule
# here names a flow product as a prerequisite, because make would then run
# the flow's stamps and stages again, so the inputs are checked by date and
# every copied file is copied again on each run.
$(if $(LEVELS),,$(error flow/handoff.mk is included before LEVELS and PARTITIONS are set))
HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_CORNERS := slow typical fast
SIGNOFF_CORNERS := slow fast
MODES := func shift
HANDOFF_JOBS ?= 3
ARRIVAL_REPORT := build/checks/flat_timing/arrival.txt
final_db = build/$(1)/6_final.odb
signoff_spef = build/signoff/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef

# file:database pairs; each file must exist and be newer than its database
HANDOFF_CHECKS := $(foreach level,$(LEVELS),$(call final_db,$(level)): \
    build/$(level)/6_final.spef:$(call final_db,$(level)) \
    $(call signoff_spef,$(level),slow):$(call final_db,$(level)) \
    $(call signoff_spef,$(level),fast):$(call final_db,$(level)))
HANDOFF_FILES :=

# Views that a session writes are written again only when the checksum of
# an input changes. Flow products are summed, not named as prerequisites.
# stamp NAME INPUTS HANDOFF_INPUTS
define handoff_stamp
$(HANDOFF_LOGS)/$(1).sha: handoff-inputs $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# copy NAME SOURCE DATABASE
define handoff_copy
HANDOFF_FILES += $(HANDOFF)/$(1)
HANDOFF_CHECKS += $(2):$(3)

$(HANDOFF)/$(1): handoff-inputs
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# layout and netlist of every level
$(foreach level,$(LEVELS), \
    $(eval $(call handoff_copy,$(level).gds,build/$(level)/6_final.gds,$(call final_db,$(level)))) \
    $(eval $(call handoff_copy,$(level).v,build/$(level)/6_final.v,$(call final_db,$(level)))))

# The kit has one set of RC rules, so sign-off's slow and fast extractions
# must be the same file, and one copy is delivered.
define handoff_spef
HANDOFF_FILES += $(HANDOFF)/$(1).spef

$(HANDOFF)/$(1).spef: handoff-inputs
	@mkdir -p $$(@D)
	@cmp $(call signoff_spef,$(1),slow) $(call signoff_spef,$(1),fast) || { \
	    echo "handoff: the slow and fast parasitics of $(1) differ" >&2; exit 1; }
	cp $(call signoff_spef,$(1),slow) $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_spef,$(level))))

# partition abstracts and func models, as the flow wrote them
$(foreach level,$(PARTITIONS), \
    $(eval $(call handoff_copy,$(level).lef,build/$(level)/$(level).lef,$(call final_db,$(level)))) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(eval $(call handoff_copy,$(level)_$(corner).lib,build/$(level)/$(level)_$(corner).lib,$(call final_db,$(level))))))

# The flat report reads every level's netlist and sign-off parasitics, so
# it must be newer than all of them.
$(eval $(call handoff_copy,clock_arrival.txt,$(ARRIVAL_REPORT),))
HANDOFF_CHECKS += $(foreach level,$(LEVELS),$(ARRIVAL_REPORT):$(call final_db,$(level)) \
    $(ARRIVAL_REPORT):$(call signoff_spef,$(level),slow) $(ARRIVAL_REPORT):$(call signoff_spef,$(level),fast))

# the top holds the partitions' layouts and is timed over their views
HANDOFF_CHECKS += $(foreach level,$(PARTITIONS),$(call final_db,tdi_feeder):$(call final_db,$(level)) \
    build/tdi_feeder/6_final.gds:build/$(level)/6_final.gds)

.PHONY: handoff handoff-inputs handoff-check handoff-check-cases
handoff-inputs:
	@rm -f $(HANDOFF)/manifest.txt
	@status=0; missing=; \
	for pair in $(HANDOFF_CHECKS); do \
	    file=$${pair%%:*}; database=$${pair#*:}; \
	    if [ ! -f $$file ]; then \
	        case " $$missing " in *" $$file "*) continue;; esac; \
	        echo "handoff: $$file is missing" >&2; status=1; missing="$$missing $$file"; \
	    elif [ -n "$$database" ] && [ ! $$file -nt $$database ]; then \
	        echo "handoff: $$file is older than $$database" >&2; status=1; \
	    fi; \
	done; \
	if [ -f $(ARRIVAL_REPORT) ]; then \
	    for corner in slow fast; do \
	        grep -q "^Arrival of the clk edge at the $$corner corner" $(ARRIVAL_REPORT) || { \
	            echo "handoff: $(ARRIVAL_REPORT) has no $$corner corner" >&2; status=1; }; \
	        grep -q "^Arrival of the link_clk edge at the $$corner corner" $(ARRIVAL_REPORT) || { \
	            echo "handoff: $(ARRIVAL_REPORT) has no link_clk section at the $$corner corner" >&2; status=1; }; \
	    done; \
	    if grep -q '^Without parasitics' $(ARRIVAL_REPORT); then \
	        echo "handoff: $(ARRIVAL_REPORT) was written without parasitics" >&2; status=1; \
	    fi; \
	fi; \
	if [ $$status -ne 0 ]; then \
	    echo "handoff: stopped, and $(HANDOFF) has no manifest until the inputs above are rebuilt" >&2; \
	fi; \
	exit $$status

# Stand-alone constraints, one file for each level, mode and corner. The
# first session reads the project SDC as sign-off does and writes it out,
# and the second reads the written file over the same database and must
# give the same worst setup and hold slack.
define handoff_sdc
HANDOFF_FILES += $(HANDOFF)/$(1).$(2).$(3).sdc

$(HANDOFF)/$(1).$(2).$(3).sdc: $(HANDOFF_LOGS)/$(1)_sdc.sha
	LEVEL=$(1) CORNER=$(3) SDC_FILE=constraints/$(1).$(2).sdc SPEF=$(call signoff_spef,$(1),$(3)) \
	    SDC_OUT=$$@ FIGURES=$(HANDOFF_LOGS)/$(1).$(2).$(3).slack THREADS=$$(THREADS) \
	    $$(OPENROAD) flow/common/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1
	LEVEL=$(1) CORNER=$(3) SDC_FILE=$$@.part SPEF=$(call signoff_spef,$(1),$(3)) \
	    FIGURES=$(HANDOFF_LOGS)/$(1).$(2).$(3).slack THREADS=$$(THREADS) \
	    $$(OPENROAD) flow/common/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3)_again.log 2>&1
	@grep '^sdc:' $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3)_again.log
	mv $$@.part $$@
endef

SDC_INPUTS = $(call final_db,$(1)) $(foreach corner,$(SIGNOFF_CORNERS),$(call signoff_spef,$(1),$(corner))) \
    $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) /opt/signoff/sdc.tcl \
    flow/$(1)/settings.tcl flow/common/partition_settings.tcl flow/common/open.tcl flow/common/handoff_sdc.tcl \
    $(if $(filter tdi_feeder,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
        $(foreach corner,$(SIGNOFF_CORNERS),build/$(level)/$(level)_$(corner).lib)))

$(foreach level,$(LEVELS), \
    $(eval $(call handoff_stamp,$(level)_sdc,$(call SDC_INPUTS,$(level)),)) \
    $(foreach mode,$(MODES),$(foreach corner,$(SIGNOFF_CORNERS), \
        $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Timing models written over the final database, one corner a session,
# because with several corners loaded the fast model takes the slow
# delays. The partitions' func models come from the flow. Their shift
# models, with scan_en held at 1, are written here, and the top's shift
# models are written over them.
define handoff_model
HANDOFF_FILES += $(HANDOFF)/$(1)_$(if $(filter shift,$(2)),shift_)$(3).lib $(4)

$(HANDOFF)/$(1)_$(if $(filter shift,$(2)),shift_)$(3).lib $(4) &: $(HANDOFF_LOGS)/$(1)_models.sha
	LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC_FILE=constraints/$(1).$(2).sdc HANDOFF=$(HANDOFF) THREADS=$$(THREADS) \
	    $(if $(4),WRITE_LEF=1) $$(OPENROAD) flow/common/handoff_views.tcl > $(HANDOFF_LOGS)/model_$(1)_$(2)_$(3).log 2>&1
endef

MODEL_INPUTS = $(call final_db,$(1)) build/$(1)/6_final.spef $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) \
    flow/$(1)/settings.tcl flow/common/partition_settings.tcl flow/common/open.tcl \
    flow/common/handoff_views.tcl flow/common/view_outline.tcl \
    $(if $(filter tdi_feeder,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
        $(foreach corner,$(HANDOFF_CORNERS),build/$(level)/$(level)_$(corner).lib)))
PARTITION_SHIFT_MODELS = $(foreach level,$(PARTITIONS),$(foreach corner,$(SIGNOFF_CORNERS),$(HANDOFF)/$(level)_shift_$(corner).lib))

$(foreach level,$(LEVELS),$(eval $(call handoff_stamp,$(level)_models,$(call MODEL_INPUTS,$(level)), \
    $(if $(filter tdi_feeder,$(level)),$(PARTITION_SHIFT_MODELS)))))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_model,tdi_feeder,func,$(corner),$(if $(filter slow,$(corner)),$(HANDOFF)/tdi_feeder.lef))))
$(foreach level,$(LEVELS),$(foreach corner,$(SIGNOFF_CORNERS), \
    $(eval $(call handoff_model,$(level),shift,$(corner),))))

# Checksums of every file, and the commit of the checkout. Files of an
# earlier hand-off that is no longer delivered are removed, so the folder
# holds the views alone.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@for file in $$(find $(HANDOFF) -type f | sort); do \
	    case " $^ " in *" $$file "*) ;; *) echo "handoff: removed $$file, which is no longer delivered"; rm $$file;; esac; \
	done
	@find $(HANDOFF) -mindepth 1 -type d -empty -delete
	@commit=$$(git rev-parse HEAD) && changes=$$(git --no-optional-locks status --porcelain) && { \
	    echo "# hand-off of tdi_feeder, tdi_slice and dose_corrector, written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	    echo "# generated by flow/handoff.mk from commit $$commit"; \
	    if [ -n "$$changes" ]; then \
	        echo "# working tree changed against that commit:"; \
	        echo "$$changes" | sed 's/^/#   /'; \
	    else \
	        echo "# working tree clean"; \
	    fi; \
	    for level in $(LEVELS); do \
	        echo "# final database $$(sha256sum $(call final_db,$$level))"; \
	    done; \
	} > $@.part
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt ! -name '*.part' | sed 's|^\./||' | sort \
	    | xargs sha256sum >> manifest.txt.part
	@mv $@.part $@

# the sessions run side by side, each on THREADS threads
handoff:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF)/manifest.txt
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/manifest.txt) files in $(HANDOFF), checksums in $(HANDOFF)/manifest.txt"

# The hand-off folder read alone with the kit, in fresh sessions of each
# tool, and each bad input in tests/cases must make its item fail.
handoff-check:
	tclsh scripts/handoff_check.tcl $(HANDOFF)

HANDOFF_CASES := liberty:tdi_slice:tests/cases/handoff_unmended_area.lib \
    outline:tdi_feeder:tests/cases/handoff_short_obstruction.lef \
    sdc:tdi_slice:tests/cases/handoff_sourced_file.sdc \
    sdc:tdi_slice:tests/cases/handoff_unmatched_port.sdc \
    manifest:all:tests/cases/handoff_wrong_checksums.txt
handoff-check-cases:
	@for entry in $(HANDOFF_CASES); do \
	    IFS=: read kind level file <<< "$$entry"; \
	    log=build/handoff_check/case_$$(basename $$file).log; mkdir -p build/handoff_check; \
	    if tclsh scripts/handoff_check.tcl $(HANDOFF) --case $$kind $$level $$file > $$log 2>&1; then \
	        echo "$$file: the check passed a bad input"; exit 1; \
	    fi; \
	    found=$$(grep -m1 '^FAIL' $$log) || { echo "$$file: the check stopped without naming a failure"; exit 1; }; \
	    echo "$$file: failed as it must, $$found"; \
	done
