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
