# Synthesis of the ECO's patched copy

.PHONY: eco1-synth

eco1-synth: $(ECO_SYNTH_NETLIST)

# Same script and libraries as the release, on the patched sources. The copy
# is laid anew whenever the patch or a source changes, so the netlist follows
# the content of its sources, not their dates.
ECO_SYNTH_INPUTS = $$($(ECO_DESIGN_FILES)) $(wildcard constraints/*.sdc) tools/synth.tcl

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(call content,$(wildcard constraints/*.sdc) tools/synth.tcl tools/eco.mk)
	@mkdir -p $(@D)
	@sha1sum $(ECO_SYNTH_INPUTS) > $(@D)/inputs.sha1.new
	@if [ -f $@ ] && cmp -s $(@D)/inputs.sha1.new $(@D)/inputs.sha1; then \
		echo "eco1-synth: the patched sources are unchanged, $@ stays"; \
	else \
		echo "eco1-synth: gatesyn on the patched copy, $(THREADS) threads"; \
		rm -rf $@ $(@D)/stages; \
		gatesyn tools/synth.tcl $(THREADS) $(@D) $(SYNTH_SDC) "$(LIBERTY)" $$($(ECO_DESIGN_FILES)) > $(@D)/synth.log 2>&1 \
			|| (tail -20 $(@D)/synth.log; false); \
		grep "^synth:" $(@D)/synth.log; \
		cp $(@D)/inputs.sha1.new $(@D)/inputs.sha1; \
	fi
	@rm -f $(@D)/inputs.sha1.new
