DRC_EXTRA := build/drc_extra

.PHONY: drc-extra

# the top's drc with the kit's extra rules, which its release configuration
# leaves out; the copy keeps the name pbuf, and its paths hold from the root
$(DRC_EXTRA)/pbuf.toml: signoff/pbuf.toml
	mkdir -p $(@D)
	sed 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -qx 'extra_rules = true' $@
	signoff validate $@

drc-extra: $(DRC_EXTRA)/pbuf.toml
	signoff run $< --only drc --out build/signoff_extra/pbuf

# the stricter antenna deck of the flow notes on the top's merged GDS, which
# counts a diode only from the metal layer on which it joins a net, and its
# test on small layouts; about half an hour at the top
ANTENNA_GDS ?= build/flow/pbuf/results/ihp-sg13g2/pbuf/base/6_filled.gds
.PHONY: antenna-strict test-antenna
antenna-strict:
	scripts/antenna_strict.sh build/antenna_strict $(ANTENNA_GDS) pbuf

test-antenna:
	tests/antenna_faults.sh build/checks/tests/antenna
