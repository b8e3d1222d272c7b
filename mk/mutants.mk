# MUTANT PROOFS
# A proof that a mutant of the top's sign-off draw changes no output of the slice that holds it, under any
# inputs from a start of zeros, the start from which sign-off's own mutant proofs begin. The mutant is
# written into a copy of the slice's RTL at one row of the barrier table, and both copies are read with
# the SRAM macros as boxes whose pins become ports: the two sides take the same read data, and their macro
# inputs are compared like the slice's outputs, so a difference that reaches a macro counts. A register
# process on a gated clock is read, in both copies alike, as the same process on the gate's clock with the
# gate's enable and test enable, which is what the kit's latch-based gate does with an enable that settles
# within the cycle; no latch may be left.
#
# The two copies are joined into one product machine (scripts/mutant_product.py): a register that both
# copies have is one register, and only the mutated row's head and head target are kept twice. Its
# output rises when the copies' outputs differ, when their next values of a shared register differ, or
# when the two heads differ while the row's list count is not zero, the invariant that the mutant relies
# on. ABC then answers with two engines, one run each, and both must prove that the output never rises
# from the start of zeros: PDR ("Property proved", with its invariant checked), and a bounded search of
# MUTANT_DEPTH cycles with a MUTANT_DEPTH-step induction ("No output asserted", "Networks are
# equivalent"). Anything else fails: a difference, a limit reached or no answer. Without the invariant,
# PDR had no answer on the same product after 1,500 s, and on the two copies side by side after 1,200 s.
#
# mutant-104-equivalence     the top's control mutant 102 (104 in the draws before the forwarded append):
#                            '~walk_data_last' stuck at 1 where a row's head follows the link of a walk
#                            read (barrier table, row 7). The head then also takes the link of the list's
#                            last entry, while the list is empty. The target keeps its first number.
# mutant-104-equivalence-bad the same term stuck at 0 in row 0, so that the head never follows a link
#                            there. That loses the list's second entry. The product is the same as for
#                            mutant 104 (row 7's head free while its count is zero), and the target passes
#                            only when neither engine proves it and an unbounded search finds the
#                            difference. Row 0 is taken because its first list is walked within a few
#                            tens of cycles from the start; row 7's needs eight barriers open first, and
#                            the search had not reached it at 21 cycles after 10 minutes.
#
# MUTANT_DIR holds one folder per proof. MUTANT_LIMIT bounds each ABC run's CPU seconds, and MUTANT_BAD_LIMIT
# those of the bad case's proving engines, which need only fail; ABC runs on one thread.

MUTANT_DIR   ?= build/mutants
MUTANT_LIMIT ?= 1200
MUTANT_DEPTH ?= 4
MUTANT_BAD_LIMIT ?= 300
MUTANT_FREE_104  = u_barrier_table.g_row[$(MUTANT_ROW_104)].head u_barrier_table.g_row[$(MUTANT_ROW_104)].head_target
MUTANT_GUARD_104 = u_barrier_table.g_row[$(MUTANT_ROW_104)].list_count
MUTANT_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pou_slice.json"))["files"]))')
MUTANT_ROW_FILE  := rtl/slice/pou_barrier_table.sv

# name: row, original text and mutated text of the line in MUTANT_ROW_FILE
MUTANT_ROW_104      := 7
MUTANT_FROM_104     := end else if (read_hit & ~walk_data_last) begin
MUTANT_TO_104       := end else if (read_hit & (~walk_data_last | (r == $(MUTANT_ROW_104)))) begin
MUTANT_ROW_104_bad  := 0
MUTANT_FROM_104_bad := end else if (read_hit & ~walk_data_last) begin
MUTANT_TO_104_bad   := end else if (read_hit & ~walk_data_last & (r != $(MUTANT_ROW_104_bad))) begin

MUTANT_READ := read_slang --top pou_slice --single-unit --compat vcs --ignore-timing --ignore-assertions \
               --unroll-limit 100000

.PHONY: mutant-104-equivalence mutant-104-equivalence-bad

mutant-104-equivalence:
	@$(call mutant_proof,104,104)
	@$(call mutant_engines,104,$(MUTANT_LIMIT))
	@grep -q '^Property proved' $(MUTANT_DIR)/104/abc.log || \
	  { echo "mutant 104: PDR did not prove the product (see $(MUTANT_DIR)/104/abc.log)"; exit 1; }
	@grep -q '^Verification of invariant with .* was successful' $(MUTANT_DIR)/104/abc.log || \
	  { echo "mutant 104: PDR's invariant was not checked (see $(MUTANT_DIR)/104/abc.log)"; exit 1; }
	@grep -q '^No output asserted in $(MUTANT_DEPTH) frames' $(MUTANT_DIR)/104/abc.log || \
	  { echo "mutant 104: the bounded search did not clear $(MUTANT_DEPTH) cycles (see $(MUTANT_DIR)/104/abc.log)"; exit 1; }
	@grep -q '^Networks are equivalent' $(MUTANT_DIR)/104/abc.log || \
	  { echo "mutant 104: the $(MUTANT_DEPTH)-step induction did not close (see $(MUTANT_DIR)/104/abc.log)"; exit 1; }
	@echo "mutant 104: proved equivalent at the slice's outputs and macro pins (PDR and $(MUTANT_DEPTH)-step induction)"

mutant-104-equivalence-bad:
	@$(call mutant_proof,104_bad,104)
	@$(call mutant_engines,104_bad,$(MUTANT_BAD_LIMIT))
	@cd $(MUTANT_DIR)/104_bad && prlimit --cpu=$(MUTANT_LIMIT) --core=0 yosys-abc -c \
	  'read_aiger product.aig; strash; fraig; scleanup; bmc3' >> abc.log 2>&1 || true
	@grep '^Output' $(MUTANT_DIR)/104_bad/abc.log || true
	@! grep -q '^Property proved\|^Networks are equivalent' $(MUTANT_DIR)/104_bad/abc.log || \
	  { echo "mutant 104, bad case: an engine proved the product (see $(MUTANT_DIR)/104_bad/abc.log)"; exit 1; }
	@grep -q 'was asserted in frame' $(MUTANT_DIR)/104_bad/abc.log || \
	  { echo "mutant 104, bad case: no difference found (see $(MUTANT_DIR)/104_bad/abc.log)"; exit 1; }
	@echo "mutant 104, bad case: not proved, and a difference found, as it must be"

# Gated register processes: file, process header, and the header that takes the gate's enable instead.
MUTANT_GATE_FILES := pou_barrier_table.sv pou_intake.sv
MUTANT_GATE_FROM_pou_barrier_table.sv := always_ff @(posedge row_clock) begin
MUTANT_GATE_TO_pou_barrier_table.sv   := always_ff @(posedge clk) if (row_enable | reset | scan_en) begin
MUTANT_GATE_FROM_pou_intake.sv := always_ff @(posedge entry_clock) begin
MUTANT_GATE_TO_pou_intake.sv   := always_ff @(posedge clk) if (store_hit | alloc_hit | clear_hit | reset | scan_en) begin

# mutant_proof(name,free): the copies, the product machine with the free registers and guard of
# MUTANT_FREE_free and MUTANT_GUARD_free, and the proof, in $(MUTANT_DIR)/name. A step that fails stops the
# target; the caller judges ABC's answers.
define mutant_proof
rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/gold $(MUTANT_DIR)/$(1)/gate
for file in $(MUTANT_SLICE_RTL); do cp $$file $(MUTANT_DIR)/$(1)/gold/; cp $$file $(MUTANT_DIR)/$(1)/gate/; done
test "$$(grep -c -F '$(MUTANT_FROM_$(1))' $(MUTANT_ROW_FILE))" = 1 || \
  { echo "mutant $(1): the original line is not once in $(MUTANT_ROW_FILE)"; exit 1; }
sed -i 's/$(MUTANT_FROM_$(1))/$(subst &,\&,$(MUTANT_TO_$(1)))/' $(MUTANT_DIR)/$(1)/gate/$(notdir $(MUTANT_ROW_FILE))
diff $(MUTANT_ROW_FILE) $(MUTANT_DIR)/$(1)/gate/$(notdir $(MUTANT_ROW_FILE)) > $(MUTANT_DIR)/$(1)/mutant.diff; \
  test "$$(grep -c '^>' $(MUTANT_DIR)/$(1)/mutant.diff)" = 1 || \
  { echo "mutant $(1): the copy does not differ in one line"; exit 1; }
$(foreach file,$(MUTANT_GATE_FILES),for side in gold gate; do \
  test "$$(grep -c -F '$(MUTANT_GATE_FROM_$(file))' $(MUTANT_DIR)/$(1)/$$side/$(file))" = 1 || \
    { echo "mutant $(1): the gated process is not once in $(file)"; exit 1; }; \
  sed -i 's/$(MUTANT_GATE_FROM_$(file))/$(MUTANT_GATE_TO_$(file))/' $(MUTANT_DIR)/$(1)/$$side/$(file); done;) true
for side in gold gate; do \
  yosys -q -l $(MUTANT_DIR)/$(1)/$$side.log -p "read_verilog -sv tb/proofs/cells.v; \
    $(MUTANT_READ) $(addprefix $(MUTANT_DIR)/$(1)/$$side/,$(notdir $(MUTANT_SLICE_RTL))); \
    hierarchy -top pou_slice; proc; opt_clean; memory -nomap; memory_map; flatten; opt_clean; \
    select -assert-none t:\$$dlatch t:\$$_DLATCH_*; expose -evert t:fakeram*; \
    rename pou_slice $$side; techmap; opt -fast -keepdc; setundef -zero; setundef -init -zero; dffunmap; \
    aigmap; opt_clean; autoname; select -assert-none t:\$$_DLATCH_*; \
    write_aiger -ascii -zinit -map $(MUTANT_DIR)/$(1)/$$side.map $(MUTANT_DIR)/$(1)/$$side.aag" \
    > /dev/null 2>&1 || { tail -n 5 $(MUTANT_DIR)/$(1)/$$side.log; exit 1; }; \
done
python3 scripts/mutant_product.py $(MUTANT_DIR)/$(1)/gold.aag $(MUTANT_DIR)/$(1)/gold.map \
  $(MUTANT_DIR)/$(1)/gate.aag $(MUTANT_DIR)/$(1)/gate.map $(MUTANT_DIR)/$(1)/product.aig \
  $(foreach reg,$(MUTANT_FREE_$(2)),--free '$(reg)') --when-zero '$(MUTANT_GUARD_$(2))' \
  > $(MUTANT_DIR)/$(1)/product.log 2>&1 || { cat $(MUTANT_DIR)/$(1)/product.log; exit 1; }
cat $(MUTANT_DIR)/$(1)/product.log
endef

# mutant_engines(name, limit): PDR, then the bounded search with the induction, on the product, each in a
# run of its own of at most limit CPU seconds, since ABC skips a second engine once the first has answered.
define mutant_engines
cd $(MUTANT_DIR)/$(1) && { prlimit --cpu=$(2) --core=0 yosys-abc -c \
  'read_aiger product.aig; strash; print_stats; fraig; scleanup; print_stats; pdr'; \
  prlimit --cpu=$(2) --core=0 yosys-abc -c \
  'read_aiger product.aig; strash; fraig; scleanup; bmc3 -F $(MUTANT_DEPTH); ind -F $(MUTANT_DEPTH)'; \
  } > abc.log 2>&1 || true
grep -E '^(Output|No output|Networks|Property|Verification)' $(MUTANT_DIR)/$(1)/abc.log || true
endef
