# ============================================================================
# views.mk : hand-off views of every revision and grade
# ============================================================================

# Each revision folder holds its final database in 6_final, and its views
# are written beside it in 7_views. The rules below are written once and
# called for each revision.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

view_files = $(addprefix $(1)/7_views/iriomote_mmu,.gds .lef .v \
               $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) \
               $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

empty :=
space := $(empty) $(empty)

# A view session reads the revision's folder from FLOW_DIR. Its log lies
# beside the views, and a session that ends without its file fails.
define view_session
	@mkdir -p $(@D)
	FLOW_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) SDC_FLOW=$(SDC_FLOW) VIEW="$(2)" \
	  $(PNR) flow/views.tcl > $(@D)/$(subst $(space),_,$(2))_log.txt 2>&1 \
	  || { tail -20 $(@D)/$(subst $(space),_,$(2))_log.txt; exit 1; }
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Rules of one revision: name, folder
# ----------------------------------------------------------------------------

define revision_views
.PHONY: views-$(1)
views-$(1): $(2)/7_views/views.pass

# GDS and netlist, as the final stage left them
$(2)/7_views/iriomote_mmu.gds: $(2)/6_final/gds_check.pass
	@mkdir -p $$(@D)
	cp $(2)/6_final/iriomote_mmu.gds $$@

$(2)/7_views/iriomote_mmu.v: $(2)/6_final/iriomote_mmu.v
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and parasitics, from the final database
$(2)/7_views/iriomote_mmu.lef: $(2)/6_final/iriomote_mmu.odb flow/views.tcl
	$$(call view_session,$(2),abstract)

$(2)/7_views/iriomote_mmu_%.spef: $(2)/6_final/iriomote_mmu.odb flow/views.tcl
	$$(call view_session,$(2),spef $$*)

# Timing models, one corner a session
$(2)/7_views/views.sdc: $(SDC_FUNC)
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(2)/7_views/iriomote_mmu_%.lib: $(2)/6_final/iriomote_mmu.odb $(2)/7_views/iriomote_mmu_%.spef \
                                 $(2)/7_views/views.sdc flow/views.tcl
	$$(call view_session,$(2),liberty $$*)

# Constraints of each mode
$(2)/7_views/iriomote_mmu_%.sdc: $(2)/6_final/iriomote_mmu.odb constraints/iriomote_mmu_%.sdc \
                                 $(2)/7_views/iriomote_mmu_slow.spef $(2)/7_views/iriomote_mmu_fast.spef flow/views.tcl
	$$(call view_session,$(2),sdc $$*)

# Read-back of every view by the timer. The GDS is held to the one that
# passed the final stage's check.
$(2)/7_views/views.pass: $(call view_files,$(2)) flow/views.tcl
	FLOW_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) SDC_FLOW=$(SDC_FLOW) VIEW="check $(VIEW_CORNERS)" \
	  $$(OPENROAD) flow/views.tcl > $(2)/7_views/check_log.txt 2>&1 || { tail -20 $(2)/7_views/check_log.txt; exit 1; }
	@test -s $(2)/7_views/iriomote_mmu.gds && cmp $(2)/6_final/iriomote_mmu.gds $(2)/7_views/iriomote_mmu.gds
	@grep -E "bytes|drivers without|abstract|views read back" $(2)/7_views/check_log.txt
	@touch $$@
endef

$(eval $(call revision_views,base,$(FLOW)))
$(eval $(call revision_views,shrink,$(BUILD)/shrink))

# ----------------------------------------------------------------------------
# Every revision and grade
# ----------------------------------------------------------------------------

# The shrink's views are made too once its stages are in the tree or its
# final database is there. The grade's are made in its own build.
.PHONY: views
views: views-base $(if $(or $(wildcard flow/shrink.mk),$(wildcard $(BUILD)/shrink/6_final/iriomote_mmu.odb)),views-shrink) \
       views-grade
