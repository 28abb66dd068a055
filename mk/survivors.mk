# Answers to the control-draw survivors of the trial top's run tso1 and to survivor 4 of the speed
# grade's draw. The unit benches pass on the RTL and fail on copies with mutants 92, 93, 95, 109
# and 111 of tso1 and the grade's 4 applied by hand; the proof shows that mutant 101 gives the
# design's jump_wanted on every clock that reads it, and must fail on a copy whose hold path is
# left as the design's.
SURVIVORS_DIR := build/survivors
SURVIVORS_101 := $(SURVIVORS_DIR)/mutant_101/loop_unit.sv
SURVIVORS_101_READS := $(SURVIVORS_DIR)/formal/loop_unit_reads.sv

.PHONY: test-survivors survivors-benches survivors-proof survivors-proof-reads

test-survivors: survivors-benches survivors-proof survivors-proof-reads

survivors-benches:
	tests/unit/run_decimator.sh $(SURVIVORS_DIR)/decimator
	tests/unit/run_survivors.sh $(SURVIVORS_DIR)/unit

$(SURVIVORS_101): rtl/loop_unit.sv tests/unit/survivor_copies.py
	python3 tests/unit/survivor_copies.py rtl $(SURVIVORS_DIR) 101

$(SURVIVORS_101_READS): $(SURVIVORS_101)
	@mkdir -p $(dir $@)
	sed 's/            jump_stored <= jump_wanted;/            jump_stored <= jump_stored;/' $< > $@.new
	@if cmp -s $< $@.new; then echo "the hold path of mutant 101 was not found"; exit 1; fi
	mv $@.new $@

survivors-proof: $(SURVIVORS_101) $(SURVIVORS_101_READS)
	cd tests/formal && sby -f --prefix $(CURDIR)/$(SURVIVORS_DIR)/formal/jump_wanted jump_wanted.sby proof > /dev/null \
	    || { tail -20 $(CURDIR)/$(SURVIVORS_DIR)/formal/jump_wanted_proof/logfile.txt; exit 1; }
	grep -q "successful proof by k-induction" $(SURVIVORS_DIR)/formal/jump_wanted_proof/logfile.txt
	@echo "$@: passed"

survivors-proof-reads: $(SURVIVORS_101) $(SURVIVORS_101_READS)
	cd tests/formal && sby -f --prefix $(CURDIR)/$(SURVIVORS_DIR)/formal/jump_wanted jump_wanted.sby reads > /dev/null \
	    || { tail -20 $(CURDIR)/$(SURVIVORS_DIR)/formal/jump_wanted_reads/logfile.txt; exit 1; }
	grep -q "Assert failed in jump_wanted_equal: same_when_read" $(SURVIVORS_DIR)/formal/jump_wanted_reads/logfile.txt \
	    || { echo "reads: the failure is not on same_when_read"; grep "Assert failed" $(SURVIVORS_DIR)/formal/jump_wanted_reads/logfile.txt; exit 1; }
	@echo "$@: failed as expected on same_when_read"
