# The hand-off is taken from the final databases as they stand. No rule
# here names a flow product as a prerequisite, because make would then run
# the flow's stamps and stages again, so the inputs are checked by date and
# every delivered file is copied on each run.
$(if $(LEVELS),,$(error flow/handoff.mk is included before LEVELS and PARTITIONS are set))
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
ARRIVAL_REPORT := build/checks/flat_timing/arrival.txt
final_db = build/$(1)/6_final.odb

# file:database pairs; each file must exist and be newer than its database
HANDOFF_CHECKS := $(foreach level,$(LEVELS),$(call final_db,$(level)):)
HANDOFF_FILES :=

# copy NAME SOURCE DATABASE
define handoff_copy
HANDOFF_FILES += $(HANDOFF)/$(1)
HANDOFF_CHECKS += $(2):$(3)

$(HANDOFF)/$(1): handoff-inputs
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# layout, netlist, sign-off parasitics and constraints of every level
$(foreach level,$(LEVELS), \
    $(eval $(call handoff_copy,$(level).gds,build/$(level)/6_final.gds,$(call final_db,$(level)))) \
    $(eval $(call handoff_copy,$(level).v,build/$(level)/6_final.v,$(call final_db,$(level)))) \
    $(eval $(call handoff_copy,$(level)_slow.spef,build/signoff/$(level)/parasitics/SS.spef,$(call final_db,$(level)))) \
    $(eval $(call handoff_copy,$(level)_fast.spef,build/signoff/$(level)/parasitics/FF.spef,$(call final_db,$(level)))) \
    $(eval $(call handoff_copy,$(level).func.sdc,constraints/$(level).func.sdc,)) \
    $(eval $(call handoff_copy,$(level).shift.sdc,constraints/$(level).shift.sdc,)))

# partition abstracts and timing models, as the flow wrote them
$(foreach level,$(PARTITIONS), \
    $(eval $(call handoff_copy,$(level).lef,build/$(level)/$(level).lef,$(call final_db,$(level)))) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(eval $(call handoff_copy,$(level)_$(corner).lib,build/$(level)/$(level)_$(corner).lib,$(call final_db,$(level))))))

# The flat report reads every level's netlist and sign-off parasitics, so
# it must be newer than all of them.
$(eval $(call handoff_copy,clock_arrival.txt,$(ARRIVAL_REPORT),))
HANDOFF_CHECKS += $(foreach level,$(LEVELS),$(ARRIVAL_REPORT):$(call final_db,$(level)) \
    $(ARRIVAL_REPORT):build/signoff/$(level)/parasitics/SS.spef $(ARRIVAL_REPORT):build/signoff/$(level)/parasitics/FF.spef)

# the top holds the partitions' layouts and is timed over their views
HANDOFF_CHECKS += build/tdi_feeder/6_final.spef:$(call final_db,tdi_feeder) \
    $(foreach level,$(PARTITIONS),$(call final_db,tdi_feeder):$(call final_db,$(level)) \
        build/tdi_feeder/6_final.gds:build/$(level)/6_final.gds)

.PHONY: handoff handoff-inputs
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
	    done; \
	    if grep -q '^Without parasitics' $(ARRIVAL_REPORT); then \
	        echo "handoff: $(ARRIVAL_REPORT) was written without parasitics" >&2; status=1; \
	    fi; \
	fi; \
	if [ $$status -ne 0 ]; then \
	    echo "handoff: stopped, and $(HANDOFF) has no manifest until the inputs above are rebuilt" >&2; \
	fi; \
	exit $$status

# The top's abstract and timing models, one corner a session, because with
# several corners loaded the fast model takes the slow delays. They are
# written again only when the checksum of an input changes.
TOP_VIEW_INPUTS = $(call final_db,tdi_feeder) build/tdi_feeder/6_final.spef constraints/tdi_feeder.func.sdc \
    flow/tdi_feeder/settings.tcl flow/common/partition_settings.tcl flow/common/open.tcl flow/common/handoff_views.tcl \
    $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
        $(foreach corner,$(HANDOFF_CORNERS),build/$(level)/$(level)_$(corner).lib))

$(HANDOFF)/logs/top_views.sha: handoff-inputs
	@mkdir -p $(@D)
	@sha256sum $(TOP_VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define top_views
HANDOFF_FILES += $(HANDOFF)/tdi_feeder_$(1).lib $(2)

$(HANDOFF)/tdi_feeder_$(1).lib $(2) &: $(HANDOFF)/logs/top_views.sha
	LEVEL=tdi_feeder CORNER=$(1) SDC_FILE=constraints/tdi_feeder.func.sdc HANDOFF=$(HANDOFF) THREADS=$$(THREADS) \
	    $$(OPENROAD) flow/common/handoff_views.tcl > $(HANDOFF)/logs/views_$(1).log 2>&1
endef
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call top_views,$(corner),$(if $(filter slow,$(corner)),$(HANDOFF)/tdi_feeder.lef))))

# checksums of every file, and the commit of the checkout
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@commit=$$(git rev-parse HEAD) && changes=$$(git --no-optional-locks status --porcelain) && { \
	    echo "# hand-off of tdi_feeder, tdi_slice and dose_corrector, written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	    echo "# commit $$commit"; \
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
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt ! -name '*.part' ! -name '*.new' | sed 's|^\./||' | sort \
	    | xargs sha256sum >> manifest.txt.part
	@mv $@.part $@

handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: $$(grep -vc '^#' $<) files in $(HANDOFF), checksums in $<"
