# MUTANT PROOFS
# A proof that a mutant of the top's sign-off draw changes no output of the slice that holds it, under any
# inputs from a start of zeros, the start from which sign-off's own mutant proofs begin. The mutant is
# written into a copy of the slice's RTL at one row of the barrier table, and both copies are read with
# the SRAM macros as boxes whose pins become ports: the two sides take the same read data, and their macro
# inputs are compared like the slice's outputs, so a difference that reaches a macro counts. A register
# process on a gated clock is read, in both copies alike, as the same process on the gate's clock with the
# gate's enable and test enable, which is what the kit's latch-based gate does with an enable that settles
# within the cycle; no latch may be left. ABC merges the registers that it proves equal on both sides, and
# PDR searches for a difference in what is left. Only "Property proved" passes; a difference found, a limit
# reached or no answer fails.
#
# mutant-104-equivalence     mutant 104: '~walk_data_last' stuck at 1 where a row's head follows the link
#                            of a walk read (barrier table, row 7). The head then also takes the link of
#                            the list's last entry, while the list is empty.
# mutant-104-equivalence-bad the same term stuck at 0 in that row, so that the head never follows a link.
#                            That loses the list's second entry, and the target passes only when the proof
#                            fails with a difference.
#
# MUTANT_DIR holds one folder per proof. MUTANT_LIMIT bounds ABC's CPU seconds; ABC runs on one thread.

MUTANT_DIR   ?= build/mutants
MUTANT_LIMIT ?= 1200
MUTANT_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pou_slice.json"))["files"]))')
MUTANT_ROW_FILE  := rtl/slice/pou_barrier_table.sv

# name: row, original text and mutated text of the line in MUTANT_ROW_FILE
MUTANT_ROW_104      := 7
MUTANT_FROM_104     := end else if (read_hit & ~walk_data_last) begin
MUTANT_TO_104       := end else if (read_hit & (~walk_data_last | (r == $(MUTANT_ROW_104)))) begin
MUTANT_ROW_104_bad  := 7
MUTANT_FROM_104_bad := end else if (read_hit & ~walk_data_last) begin
MUTANT_TO_104_bad   := end else if (read_hit & ~walk_data_last & (r != $(MUTANT_ROW_104_bad))) begin

MUTANT_READ := read_slang --top pou_slice --single-unit --compat vcs --ignore-timing --ignore-assertions \
               --unroll-limit 100000

.PHONY: mutant-104-equivalence mutant-104-equivalence-bad

mutant-104-equivalence:
	@$(call mutant_proof,104)
	@grep -q '^Property proved' $(MUTANT_DIR)/104/abc.log || \
	  { echo "mutant 104: not proved equivalent (see $(MUTANT_DIR)/104/abc.log)"; exit 1; }
	@echo "mutant 104: proved equivalent at the slice's outputs and macro pins"

mutant-104-equivalence-bad:
	@$(call mutant_proof,104_bad)
	@grep -q 'was asserted in frame' $(MUTANT_DIR)/104_bad/abc.log || \
	  { echo "mutant 104, bad case: no difference found (see $(MUTANT_DIR)/104_bad/abc.log)"; exit 1; }
	@echo "mutant 104, bad case: difference found, as it must be"

# Gated register processes: file, process header, and the header that takes the gate's enable instead.
MUTANT_GATE_FILES := pou_barrier_table.sv pou_intake.sv
MUTANT_GATE_FROM_pou_barrier_table.sv := always_ff @(posedge row_clock) begin
MUTANT_GATE_TO_pou_barrier_table.sv   := always_ff @(posedge clk) if (row_enable | reset | scan_en) begin
MUTANT_GATE_FROM_pou_intake.sv := always_ff @(posedge entry_clock) begin
MUTANT_GATE_TO_pou_intake.sv   := always_ff @(posedge clk) if (store_hit | alloc_hit | clear_hit | reset | scan_en) begin

# mutant_proof(name): the copies, the miter and the proof, in $(MUTANT_DIR)/name. A step that fails stops
# the target; the caller judges ABC's answer.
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
    rename pou_slice $$side; write_rtlil $(MUTANT_DIR)/$(1)/$$side.il" > /dev/null 2>&1 || \
    { tail -n 5 $(MUTANT_DIR)/$(1)/$$side.log; exit 1; }; \
done
yosys -q -l $(MUTANT_DIR)/$(1)/miter.log -p "read_rtlil $(MUTANT_DIR)/$(1)/gold.il; \
  read_rtlil $(MUTANT_DIR)/$(1)/gate.il; miter -equiv -flatten gold gate miter; hierarchy -top miter; \
  techmap; opt -fast -keepdc; setundef -zero; setundef -init -zero; dffunmap; aigmap; opt_clean; \
  select -assert-none t:\$$_DLATCH_*; stat; write_aiger -zinit $(MUTANT_DIR)/$(1)/miter.aig" > /dev/null 2>&1 || \
  { tail -n 5 $(MUTANT_DIR)/$(1)/miter.log; exit 1; }
cd $(MUTANT_DIR)/$(1) && prlimit --cpu=$(MUTANT_LIMIT) --core=0 yosys-abc -c \
  'read_aiger miter.aig; strash; print_stats; &get; &scorr; &put; print_stats; pdr' > abc.log 2>&1 || true
tail -n 2 $(MUTANT_DIR)/$(1)/abc.log
endef
