# Clock-net slew of the routed layouts

CLOCK_SLEW_LIMIT ?= 70
CLOCK_SLEW_SHOWN ?= 20
CLOCK_SLEW_DIR := $(BUILD)/check/clock_slew
CLOCK_SLEW_LEVELS = $(or $(LEVEL_CHOICE),trsv_lane neap_trsv trsv_lane_b0 neap_trsv_b0)
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_CORNERS ?= SS TT FF

# LEVEL picks one level; checks.mk gives LEVEL a default, so only a value from the
# command line or the environment counts here.
LEVEL_CHOICE = $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL))

# A level's name ends in _b0 for its B0 revision, whose layout lies in b0/ beside A0's.
clock_slew_base = $(patsubst %_b0,%,$(1))
clock_slew_b0 = $(filter %_b0,$(1))
clock_slew_db = $(or $(CLOCK_SLEW_DB),$(BUILD)/$(call clock_slew_base,$(1))$(if $(call clock_slew_b0,$(1)),/b0)/final.odb)
clock_slew_spef = $(if $(call clock_slew_b0,$(1)),$(BUILD)/$(call clock_slew_base,$(1))/b0/final.spef,$(BUILD)/$(1)/flow/results/asap7/$(1)/base/6_final.spef)
clock_slew_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
clock_slew_libs = $(call ci_corner_libs,$(2)) \
  $(foreach macro,$(if $(filter trsv_lane,$(call clock_slew_base,$(1))),$(LANE_MACROS),$(TOP_MACROS)),$(CI_NLDM)/$(macro).lib) \
  $(if $(filter neap_trsv,$(call clock_slew_base,$(1))),$(BUILD)/trsv_lane$(if $(call clock_slew_b0,$(1)),/b0)/abstract/trsv_lane_$(call clock_slew_view,$(2)).lib)

# Each level and revision is checked in each mode at each corner, in a session of its
# own. A session that ends without its summary line has failed.
.PHONY: check-clock-slew
check-clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR)
	@total_pass=0; total_fail=0; \
	$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS), \
	  log=$(CLOCK_SLEW_DIR)/$(level)-$(mode)-$(corner).log; \
	  echo "Checking clock slew of $(level) in $(mode) at $(corner), log in $$log"; \
	  SDC_MODE=$(mode) CLOCK_SLEW_LEVEL=$(level) CLOCK_SLEW_CORNER=$(corner) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    CLOCK_SLEW_SHOWN=$(CLOCK_SLEW_SHOWN) CLOCK_SLEW_DB=$(call clock_slew_db,$(level)) \
	    CLOCK_SLEW_SPEF=$(call clock_slew_spef,$(level)) \
	    CLOCK_SLEW_SDC=constraints/$(level).sdc \
	    CLOCK_SLEW_LIBS="$(call clock_slew_libs,$(level),$(corner))" \
	    $(PNR_RUN) scripts/check_clock_slew.tcl > $$log 2>&1; \
	  awk '/^(Worst clock pins|Clock pins of|Clock-net drivers)/ { show = 1; print; next } !/^  / { show = 0 } show' $$log; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  pass=$$(grep -c '^PASS ' $$log); fail=$$(grep -c '^FAIL ' $$log); \
	  if ! grep -q '^check_clock_slew $(level) slew/$(mode)/$(corner): ' $$log; then \
	    tail -n 10 $$log | sed 's/^/  | /'; \
	    echo "FAIL $(level) slew/$(mode)/$(corner) session: ended without its summary, see $$log"; fail=$$((fail + 1)); \
	  fi; \
	  total_pass=$$((total_pass + pass)); total_fail=$$((total_fail + fail));))) \
	echo "clock slew: $$total_pass passed, $$total_fail failed"; \
	test $$total_fail -eq 0
