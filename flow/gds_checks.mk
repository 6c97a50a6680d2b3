# ===========================================================================
# gds_checks.mk  The kit's density deck and a strict antenna run on the GDS
# ===========================================================================
# Included by the Makefile, after lanes8.mk. These targets measure each
# revision's GDS as delivered. They are not part of the release or CI.
#
# Density: the block carries no fill, and the deck's global and windowed
# minimums are for a filled chip; the fill is the chip's, after its merge
# (Kirkwall-AUTH integration notes, section 10.2). The target fails while
# any of the deck's rules has a marker.
#
# Antenna: the kit's antenna deck, changed at run time so that it counts no
# diode as the sole protection of a net that only a higher metal joins,
# which is stricter than the sign-off command's antenna check. The kit's
# deck stays where it is; build/gds_checks holds the changed copy. The
# target fails on any marker, and antenna-probe shows it failing on a GDS
# made to break the rule (tests/gds/antenna_probe.py).

.PHONY: density eco-density eco-c-density lanes8-density
.PHONY: antenna-strict eco-antenna-strict eco-c-antenna-strict lanes8-antenna-strict antenna-probe

KIT_DECKS       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
GDS_CHECKS      := $(BUILD)/gds_checks
STRICT_DECK     := $(GDS_CHECKS)/antenna_strict.drc
GDS_THREADS     ?= 4

$(STRICT_DECK): $(KIT_DECKS)/antenna.drc flow/gds_checks.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 4 \
	  || { echo "gds-checks: the kit's antenna deck no longer has the lines to change"; rm -f $@.new; false; }
	@mv $@.new $@

# The deck takes a relative report path from the layout's folder, and a
# report it cannot write ends its run with an error but a zero exit: the
# paths are absolute, and the summary fails when the report is missing.
# $(call gds_deck,TARGET,KIND,DECK,GDS,TOP,FOLDER)
define gds_deck
$(1): $(3) $(4)
	@mkdir -p $(6)
	@echo "$(2): $(4), log in $(6)/$(2).log"
	@rm -f $(6)/$(2).lyrdb $(6)/$(2).log
	@klayout -b -r $(3) -rd input=$(abspath $(4)) -rd topcell=$(5) -rd threads=$(GDS_THREADS) \
	  -rd report=$(abspath $(6))/$(2).lyrdb -rd log=$(abspath $(6))/$(2).log > $(6)/$(2).out 2>&1 \
	  || { tail -20 $(6)/$(2).out; false; }
	@python3 flow/gds_report.py $(2) $(6)/$(2).log $(6)/$(2).lyrdb
endef

$(eval $(call gds_deck,density,density,$(KIT_DECKS)/density.drc,$(FINAL_GDS),$(DESIGN),$(BUILD)/density))
$(eval $(call gds_deck,eco-density,density,$(KIT_DECKS)/density.drc,$(ECO_GDS),$(DESIGN),$(ECO)/density))
$(eval $(call gds_deck,eco-c-density,density,$(KIT_DECKS)/density.drc,$(ECO_C_GDS),$(DESIGN),$(ECO_C)/density))
$(eval $(call gds_deck,antenna-strict,antenna,$(STRICT_DECK),$(FINAL_GDS),$(DESIGN),$(BUILD)/antenna))
$(eval $(call gds_deck,eco-antenna-strict,antenna,$(STRICT_DECK),$(ECO_GDS),$(DESIGN),$(ECO)/antenna))
$(eval $(call gds_deck,eco-c-antenna-strict,antenna,$(STRICT_DECK),$(ECO_C_GDS),$(DESIGN),$(ECO_C)/antenna))

lanes8-density: lanes8
	$(LANES8_MAKE) density

lanes8-antenna-strict: lanes8
	$(LANES8_MAKE) antenna-strict

# The probe must fail with markers: a missing or unread report, which the
# summary answers with 2, fails this target as well.
PROBE_GDS   := $(GDS_CHECKS)/antenna_probe.gds
PROBE_DIR   := $(GDS_CHECKS)/probe
PYTHON_EXE  ?= python3

$(PROBE_GDS): tests/gds/antenna_probe.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) $< $(firstword $(CELL_GDS)) $@

antenna-probe: $(STRICT_DECK) $(PROBE_GDS)
	@mkdir -p $(PROBE_DIR) && rm -f $(PROBE_DIR)/antenna.lyrdb $(PROBE_DIR)/antenna.log
	@klayout -b -r $(STRICT_DECK) -rd input=$(abspath $(PROBE_GDS)) -rd topcell=antenna_probe \
	  -rd report=$(abspath $(PROBE_DIR))/antenna.lyrdb -rd log=$(abspath $(PROBE_DIR))/antenna.log \
	  > $(PROBE_DIR)/antenna.out 2>&1 || { tail -20 $(PROBE_DIR)/antenna.out; false; }
	@python3 flow/gds_report.py antenna $(PROBE_DIR)/antenna.log $(PROBE_DIR)/antenna.lyrdb; status=$$?; \
	  if [ $$status = 1 ]; then echo "antenna-probe: the strict antenna run failed on the probe, as it must"; \
	  else echo "antenna-probe: the strict antenna run gave no markers on the probe (exit $$status)"; false; fi
