# Memory BIST fault, mutant equivalence and unit bench checks

.PHONY: bist-fault-sim mutant-equiv mutant-equiv-bad mutant-equiv-mbist mutant-equiv-mbist-bad mutant-equiv-core \
  mutant-equiv-core-bad tree-sim strobe-sim

# Read fault found through the TAP, which catches the BIST write mutant
bist-fault-sim:
	scripts/gci_bist_fault_sim.sh

# Sequencer bin start mutant (index bit 2 stuck at 0) proved equivalent to the RTL
mutant-equiv:
	scripts/gci_mutant_equiv.sh --mutant index2

# A mutant that changes the outputs must fail the same proof, and for an unproven signal, not for a broken run
mutant-equiv-bad:
	@scripts/gci_mutant_equiv.sh --mutant pass0 | tee build/mutant_equiv_bad.log; \
	if grep -q "^mutant equiv: PASS" build/mutant_equiv_bad.log; then \
	  echo "mutant-equiv-bad: the proof passed a mutant that changes the outputs"; exit 1; \
	elif grep -q "not proved equal\|differ within" build/mutant_equiv_bad.log; then \
	  echo "mutant-equiv-bad: the proof failed as it must"; \
	else \
	  echo "mutant-equiv-bad: the run broke before the proof"; exit 1; \
	fi

# BIST data mutant (sign-off mutant 23, the ENABLE_IDLE match of din_value inverted) proved equivalent to the RTL
# wherever the data can be written into a macro
mutant-equiv-mbist:
	scripts/gci_mutant_equiv.sh --mutant din_decode

# The data held at zero in the march changes the written data and must fail the same proof
mutant-equiv-mbist-bad:
	@scripts/gci_mutant_equiv.sh --mutant data_zero | tee build/mutant_equiv_mbist_bad.log; \
	if grep -q "^mutant equiv: PASS" build/mutant_equiv_mbist_bad.log; then \
	  echo "mutant-equiv-mbist-bad: the proof passed a mutant that changes the written data"; exit 1; \
	elif grep -q "not proved equal\|differ within" build/mutant_equiv_mbist_bad.log; then \
	  echo "mutant-equiv-mbist-bad: the proof failed as it must"; \
	else \
	  echo "mutant-equiv-mbist-bad: the run broke before the proof"; exit 1; \
	fi

# Bin end mutant (the hypothesis match of bin_ended stuck at 1) proved equivalent to the RTL, on the core with the
# units other than the sequencer, the crossbar and the lanes cut out
mutant-equiv-core:
	scripts/gci_mutant_equiv.sh --mutant bin_end

# The bin end matched at hypothesis 62 instead of 63 must fail the same proof
mutant-equiv-core-bad:
	@log=$${GCI_EQUIV_OUT:-build/mutant_equiv}/bin_end62.log; mkdir -p $$(dirname $$log); \
	scripts/gci_mutant_equiv.sh --mutant bin_end62 | tee $$log; \
	if grep -q "^mutant equiv: PASS" $$log; then \
	  echo "mutant-equiv-core-bad: the proof passed a mutant that changes the outputs"; exit 1; \
	elif grep -q "differ in FINISH\|not proved equal\|differ within" $$log; then \
	  echo "mutant-equiv-core-bad: the proof failed as it must"; \
	else \
	  echo "mutant-equiv-core-bad: the run broke before the proof"; exit 1; \
	fi

# Sign tree unit bench at 8, 7 and 6 lanes, then one corrupted expected record that must fail it
tree-sim:
	scripts/gci_tree_sim.sh

# Core with a strobe at every offset from -3 to 40 cycles from the end of a middle bin and of the last bin
strobe-sim:
	scripts/gci_strobe_sim.sh
