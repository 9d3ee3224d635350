# SETTINGS
CHECKS_LEVELS   ?= $(if $(FLOW_BUILD),$(FLOW_BUILD),build)
CHECKS_BUILD    ?= $(CHECKS_LEVELS)/checks
CHECKS_DESIGN   ?= designs/ska_top.json
CHECKS_OPENROAD ?= openroad -exit -no_init -no_splash
CHECKS_STA      ?= sta -no_init -no_splash -exit
CHECKS_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Databases with scan stitched, placed or routed.
CHECKS_SLICE_ODB ?= $(CHECKS_LEVELS)/ska_slice/3_2_detail.odb
CHECKS_TOP_ODB   ?= $(CHECKS_LEVELS)/ska_top/3_2_detail.odb
CHECKS_VIEW_ODB  ?= $(FLOW_SLICE)/3_2_detail.odb

# Until sign-off has written the routed views, flat timing reads placed views
# written here from the databases, with ideal clocks. A SPEF path may name the
# corner as {corner}.
CHECKS_VIEWS ?= placed
ifeq ($(CHECKS_VIEWS),final)
CHECKS_SLICE_NETLIST ?= build/signoff/ska_slice/layout/final.v
CHECKS_TOP_NETLIST   ?= build/signoff/ska_top/layout/final.v
CHECKS_SLICE_SPEF    ?= build/signoff/ska_slice/parasitics/{corner}.spef
CHECKS_TOP_SPEF      ?= build/signoff/ska_top/parasitics/{corner}.spef
CHECKS_CLOCK_TREE    ?= 1
else
CHECKS_SLICE_NETLIST ?= $(CHECKS_BUILD)/levels/ska_slice/netlist.v
CHECKS_TOP_NETLIST   ?= $(CHECKS_BUILD)/levels/ska_top/netlist.v
CHECKS_SLICE_SPEF    ?= $(CHECKS_BUILD)/levels/ska_slice/placed.spef
CHECKS_TOP_SPEF      ?= $(CHECKS_BUILD)/levels/ska_top/placed.spef
CHECKS_CLOCK_TREE    ?= 0
endif

.PHONY: checks checks-fail check-four-state check-four-state-fails check-scan-shift \
        check-scan-shift-fails check-flat-timing check-flat-timing-fails check-view-stops-fails
checks: check-four-state check-scan-shift check-flat-timing
checks-fail: check-four-state-fails check-scan-shift-fails check-flat-timing-fails check-view-stops-fails

# FOUR-STATE
check-four-state:
	@checks/four_state $(CHECKS_DESIGN) $(CHECKS_BUILD)/four_state

# Each case is a patch of the RTL, applied to a copy of the sources.
check-four-state-fails:
	@for case in tests/cases/four_state_*.patch; do \
	  copy=$(CHECKS_BUILD)/cases/$$(basename $$case .patch); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb checks $$copy/; \
	  patch -s -d $$copy -p1 < $$case || exit 1; \
	  checks/must_fail $$case $$copy/check.log \
	    env -C $$copy checks/four_state $(abspath $(CHECKS_DESIGN)) work || exit 1; \
	done

# SCAN SHIFT
CHECKS_SCAN := $(CHECKS_BUILD)/scan

# $(1) level, $(2) database, $(3) chains of the block
define checks_chains
$(CHECKS_SCAN)/$(1)/chains.txt: $(2) checks/scan_chains.tcl $(3)
	@mkdir -p $$(@D)
	@ODB=$(2) NETLIST=$$(@D)/netlist.v CHAINS=$$@.new ORDER=$$(@D)/order.txt BLOCK_CHAINS=$(3) \
	  $(CHECKS_OPENROAD) checks/scan_chains.tcl > $$(@D)/chains.log 2>&1 \
	  || { grep -E "^(chain|scan)" $$(@D)/chains.log; tail -3 $$(@D)/chains.log; exit 1; }
	@mv $$@.new $$@
	@grep -E "^(chain|scan flops)" $$(@D)/chains.log | sed "s/^/$(1) /"
endef
$(eval $(call checks_chains,ska_slice,$(CHECKS_SLICE_ODB)))
$(eval $(call checks_chains,ska_top,$(CHECKS_TOP_ODB),$(CHECKS_SCAN)/ska_slice/chains.txt))

check-scan-shift: $(CHECKS_SCAN)/ska_slice/chains.txt $(CHECKS_SCAN)/ska_top/chains.txt
	@checks/scan_shift ska_slice $(CHECKS_SCAN)/ska_slice
	@checks/scan_shift ska_top $(CHECKS_SCAN)/ska_top $(CHECKS_SCAN)/ska_slice

# Each case edits a copy of the slice's netlist after its chains were traced.
check-scan-shift-fails: $(CHECKS_SCAN)/ska_slice/chains.txt
	@for case in tests/cases/scan_*.py; do \
	  copy=$(CHECKS_BUILD)/cases/$$(basename $$case .py); \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp $(CHECKS_SCAN)/ska_slice/chains.txt $(CHECKS_SCAN)/ska_slice/netlist.v $$copy/; \
	  $(CHECKS_PYTHON) $$case $$copy/netlist.v || exit 1; \
	  checks/must_fail $$case $$copy/check.log checks/scan_shift ska_slice $$copy || exit 1; \
	done

# FLAT TIMING
CHECKS_FLAT := $(CHECKS_BUILD)/flat
CHECKS_FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

# A part of the report is kept when it ends in a verdict, whether it passed or
# not, so that the report holds every part.
# $(1) level, $(2) database
define checks_level
$(CHECKS_BUILD)/levels/$(1)/level.txt: $(2) checks/level_views.tcl
	@mkdir -p $$(@D)
	@ODB=$(2) LEVEL=$(1) REPORT=$$@.new \
	  $(if $(filter placed,$(CHECKS_VIEWS)),NETLIST=$$(@D)/netlist.v SPEF=$$(@D)/placed.spef) \
	  $(CHECKS_OPENROAD) checks/level_views.tcl > $$(@D)/level.log 2>&1; \
	  tail -1 $$@.new 2>/dev/null | grep -qE "^LEVEL $(1) (PASS|FAIL)$$$$" || { tail -5 $$(@D)/level.log; exit 1; }
	@mv $$@.new $$@
endef
$(eval $(call checks_level,ska_slice,$(CHECKS_SLICE_ODB)))
$(eval $(call checks_level,ska_top,$(CHECKS_TOP_ODB)))

CHECKS_FLAT_ENV = CLOCK_TREE=$(CHECKS_CLOCK_TREE) TOP_NETLIST=$(CHECKS_TOP_NETLIST) SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) \
                  TOP_SPEF=$(CHECKS_TOP_SPEF) SLICE_SPEF=$(CHECKS_SLICE_SPEF)

# A session runs again when the content of the netlists or parasitics it
# reads changes (a stamp of their digests, as the flow's stages keep).
# $(1) mode, $(2) corner
define checks_flat_session
$(CHECKS_FLAT)/stamps/$(1)_$(2): $(CHECKS_BUILD)/levels/ska_slice/level.txt $(CHECKS_BUILD)/levels/ska_top/level.txt flow-always
	$$(call flow_digest,$$@,$(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(subst {corner},$(2),$(CHECKS_TOP_SPEF) $(CHECKS_SLICE_SPEF)))
$(CHECKS_FLAT)/$(1)_$(2).txt: $(CHECKS_FLAT)/stamps/$(1)_$(2) \
                              checks/flat_timing.tcl constraints/ska_top.$(1).sdc
	@mkdir -p $$(@D)
	@MODE=$(1) CORNER=$(2) REPORT=$$@.new $(CHECKS_FLAT_ENV) \
	  $(CHECKS_STA) checks/flat_timing.tcl > $(CHECKS_FLAT)/$(1)_$(2).log 2>&1; \
	  tail -1 $$@.new 2>/dev/null | grep -qE "^FLAT $(1) $(2) (PASS|FAIL)$$$$" || { tail -5 $(CHECKS_FLAT)/$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach session,$(CHECKS_FLAT_SESSIONS),$(eval $(call checks_flat_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))))))

CHECKS_FLAT_PARTS := $(CHECKS_BUILD)/levels/ska_slice/level.txt $(CHECKS_BUILD)/levels/ska_top/level.txt \
                     $(foreach session,$(CHECKS_FLAT_SESSIONS),$(CHECKS_FLAT)/$(session).txt)
check-flat-timing: $(CHECKS_FLAT_PARTS)
	@cat $^ > $(CHECKS_FLAT)/report.txt
	@[ $$(grep -cE "^(LEVEL|FLAT) .* (PASS|FAIL)$$" $(CHECKS_FLAT)/report.txt) -eq $(words $^) ] \
	  || { echo "flat timing: a part of $(CHECKS_FLAT)/report.txt has no verdict"; exit 1; }
	@grep -E "^(FIGURE|FAIL|MISSING|LEVEL|FLAT)" $(CHECKS_FLAT)/report.txt
	@! grep -qE "^(LEVEL|FLAT) .* FAIL$$" $(CHECKS_FLAT)/report.txt

# Each case is Tcl sourced after the SDC, in the slow functional session.
check-flat-timing-fails: $(CHECKS_BUILD)/levels/ska_slice/level.txt $(CHECKS_BUILD)/levels/ska_top/level.txt
	@for case in tests/cases/flat_*.tcl; do \
	  copy=$(CHECKS_BUILD)/cases/$$(basename $$case .tcl); \
	  rm -rf $$copy; mkdir -p $$copy; \
	  checks/must_fail $$case $$copy/check.log env MODE=func CORNER=SS REPORT=$$copy/report.txt \
	    EXTRA_CONSTRAINTS=$$case $(CHECKS_FLAT_ENV) $(CHECKS_STA) checks/flat_timing.tcl || exit 1; \
	done

# VIEW STOPS
# Each case edits the Liberty models as the view script writes them, in the
# session and environment that the flow gives the slice's slow view.
check-view-stops-fails: $(CHECKS_VIEW_ODB)
	@for case in tests/cases/view_*.tcl; do \
	  copy=$(CHECKS_BUILD)/cases/$$(basename $$case .tcl); \
	  rm -rf $$copy; mkdir -p $$copy; \
	  checks/must_fail $$case $$copy/check.log env VIEW_CASE=$$case \
	    SETTINGS=$(FLOW_SETTINGS)/ska_slice.tcl DESIGN=ska_slice VT="$(FLOW_VT)" SDC=constraints/ska_slice.func.sdc \
	    CORNER=SS ROUTED=0 STAGE_IN=$< VIEW=$$copy/ska_slice_SS.lib \
	    $(CHECKS_OPENROAD) checks/view_case.tcl || exit 1; \
	done
