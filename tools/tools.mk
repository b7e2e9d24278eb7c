# synthesis and equivalence commands, included by the Makefile at the project root

SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800

SYNTH_RTL = rtl/operand_store_pkg.sv $(filter-out rtl/operand_store_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the layout flow runs the stock flow scripts on this program
PNR_EXE ?= $(shell command -v laypnr)

# The netlist is remade when the content of its inputs changes, not their dates: the stamp holds their checksums
# and is rewritten only when one differs.
build/synth/%.inputs: FORCE
	mkdir -p $(@D)
	sha256sum tools/synth.tcl constraints/$*.func.sdc $(SYNTH_RTL) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# synthesis, one flat netlist a level
build/synth/%/synth.v: build/synth/%.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
	cat $(@D)/summary.txt

# equivalence of a netlist with its RTL
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real folder with its
# inputs one level below. Only exit 0 is a proof, and 2 (no answer) fails like 1. The job leaves every x of the
# reference free, so an x that the netlist does not match fails the check, and the findings printed above tell where.
EQCHECK_BOXES_operand_store = --blackbox bank_partition

build/equivalence/%/passed: build/synth/%/synth.v tools/eqcheck/%.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp build/synth/$*/synth.v $(@D)/in/synth.v
	cp -r build/synth/$*/stages $(@D)/in/stages
	gatesyn ref --top $* $(EQCHECK_BOXES_$*) $$(sed 's/^/--lib /' build/synth/$*/liberty.txt) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $$(cat build/synth/$*/sources.txt) > $(@D)/ref.log 2>&1 \
	  || { cat $(@D)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(@D)/in/ref.findings || true
	sed -e "s|@LIBERTY@|$$(paste -sd, build/synth/$*/liberty.txt)|" -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	  -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' tools/eqcheck/$*.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; test $$status -eq 0
	touch $@

.NOTINTERMEDIATE: build/synth/%/synth.v build/synth/%.inputs build/equivalence/%/passed
.PHONY: FORCE

# every program that the checks call must be installed
TOOL_PROGRAMS = signoff verilator yosys openroad gatesyn laypnr poppy eqcheck

tools-check:
	@for tool in $(TOOL_PROGRAMS); do command -v $$tool > /dev/null || { echo "missing program: $$tool"; exit 1; }; done
	@echo "all programs found: $(TOOL_PROGRAMS)"

.PHONY: tools-check
