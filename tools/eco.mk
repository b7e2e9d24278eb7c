# synthesis and equivalence of the patched top of revision 1.1, included by the Makefile at the project root after
# scripts/eco.mk, which makes the patched copy

# The synthesis script runs unchanged inside the patched copy, since it reads the RTL and constraints from its
# working folder. The netlist is remade when the content of those inputs changes.
$(ECO_SYNTH).inputs: FORCE | $(ECO_COPY)/applied
	mkdir -p $(@D)
	sha256sum tools/synth.tcl $(ECO_COPY)/constraints/operand_store.func.sdc $(ECO_COPY)/rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH).inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	( cd $(ECO_COPY) && gatesyn $(CURDIR)/tools/synth.tcl operand_store $(abspath $(@D)) $(SYNTH_THREADS) ) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
	cat $(@D)/summary.txt

# equivalence of the patched netlist with the patched RTL, as for the release top and with its job template
build/equivalence/$(ECO_LEVEL)/passed: $(ECO_SYNTH)/synth.v tools/eqcheck/operand_store.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(ECO_SYNTH)/synth.v $(@D)/in/synth.v
	cp -r $(ECO_SYNTH)/stages $(@D)/in/stages
	gatesyn ref --top operand_store $(EQCHECK_BOXES_operand_store) $$(sed 's/^/--lib /' $(ECO_SYNTH)/liberty.txt) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $$(cat $(ECO_SYNTH)/sources.txt) > $(@D)/ref.log 2>&1 \
	  || { cat $(@D)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(@D)/in/ref.findings || true
	sed -e "s|@LIBERTY@|$$(paste -sd, $(ECO_SYNTH)/liberty.txt)|" -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	  -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' tools/eqcheck/operand_store.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; test $$status -eq 0
	touch $@
