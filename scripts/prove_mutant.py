#!/usr/bin/env python3
"""Prove that a surviving mutant of the sign-off draw changes no output.

The mutant check of the sign-off command leaves two control mutants whose own
proof it does not decide in its time (Verification, section Mutants). This
script writes the mutant's change into a copy of the module's source, reads
the module and the copy with Yosys and proves them equal:

* 102 (bfa_parser, next_state_valid high in FINISH while rmw_idle is low):
  every wire and register input of equal name in both copies except
  next_state_valid itself is paired by equiv_make and proved equal by
  equiv_struct and equiv_simple. The proof is combinational over one cycle
  with every pair assumed equal at the registers, so by induction from the
  common reset state every register and output stays equal.
* 110 (bfa_engine, bit 1 of sd_count read inverted): sd_count, sd_active and
  their next-state logic are cut out of the flattened engine as a module of
  their own (submod), which must have clk, rst_n and side_go as its only
  inputs and sd_active as its only output, so no other logic reads sd_count.
  The two cut-outs are then proved equal from their reset state of zeros for
  every input sequence by temporal induction (miter and sat -tempinduct).

--fault writes a change that does alter the function in place of the mutant
(FINISH never left, or bit 0 of sd_count inverted), which the proof must
reject. The clock-gate cell is read as a wire from CLK to GCLK: the proofs
compare register inputs and gate enables within one cycle, or logic on the
free clock only, so the gating itself does not enter them.
"""

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Each mutant: the RTL file, its module, the text edits (each must match once)
# and the edits of the broken input.
MUTANTS = {
    "102": {
        "file": "rtl/bfa_parser.sv",
        "module": "bfa_parser",
        "edits": [("      FINISH: begin\n",
                   "      FINISH: begin\n        next_state_valid = 1'b1;\n")],
        "fault": [("      FINISH: begin\n        if (rmw_idle) begin\n",
                   "      FINISH: begin\n        if (rmw_idle && 1'b0) begin\n")],
        "kind": "combinational",
        "changed": "next_state_valid",
    },
    "110": {
        "file": "rtl/bfa_engine.sv",
        "module": "bfa_engine",
        "edits": [("sd_active <= sd_count != 3'd7;", "sd_active <= (sd_count ^ 3'd2) != 3'd7;"),
                  ("sd_count <= sd_count + 3'd1;", "sd_count <= (sd_count ^ 3'd2) + 3'd1;")],
        "fault": [("sd_active <= sd_count != 3'd7;", "sd_active <= (sd_count ^ 3'd1) != 3'd7;"),
                  ("sd_count <= sd_count + 3'd1;", "sd_count <= (sd_count ^ 3'd1) + 3'd1;")],
        "kind": "counter",
        "changed": "sd_count",
    },
}

CLOCK_GATE_CELL = """\
// Clock-gate cell read as a wire for the mutant proofs (written by scripts/prove_mutant.py)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule
"""

READ = """\
read_slang --top {top} {files}
proc
flatten
memory -nomap
memory_map
opt_clean
async2sync
"""

COMBINATIONAL = """\
{read_gold}
rename {module} gold
design -stash gold
{read_gate}
rename {module}_mutant gate
design -copy-from gold -as gold gold
equiv_make -blacklist {blacklist} gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status -assert
"""

# The cut-out holds sd_count, sd_active and every cell between them and
# side_go, rst_n and clk.
CUT = ("select -set core w:sd_active w:sd_count %u %ci* "
       "w:side_go w:rst_n %u w:clk %u %ci* %d\n"
       "submod -name sdcore @core\n"
       "select -assert-count 3 sdcore/i:*\n"
       "select -assert-count 1 sdcore/i:clk\n"
       "select -assert-count 1 sdcore/i:rst_n\n"
       "select -assert-count 1 sdcore/i:side_go\n"
       "select -assert-count 1 sdcore/o:*\n"
       "select -assert-count 1 sdcore/o:sd_active\n"
       "select -assert-count 1 sdcore/w:sd_count\n")

COUNTER = """\
{read_gold}
{cut}
rename sdcore gold
select -clear
design -stash gold
{read_gate}
{cut}
rename sdcore gate
select -clear
design -copy-from gold -as gold gold
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps 16 -show-ports miter
"""


def edit(text, edits):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"prove_mutant: FAIL, '{old.strip()}' occurs {count} times, not once")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--fault", action="store_true", help="write a change that alters the function")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    name = f"mutant {args.mutant}" + (" (broken input)" if args.fault else "")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / f) for f in design["files"]]
    source = ROOT / mutant["file"]
    module = mutant["module"]
    text = source.read_text()
    mutated = edit(text, mutant["fault"] if args.fault else mutant["edits"])
    mutated = edit(mutated, [(f"module {module} (", f"module {module}_mutant (")])
    copy = work / f"{module}_mutant.sv"
    copy.write_text(f"// {name} of {mutant['file']}, written by scripts/prove_mutant.py\n" + mutated)
    cell = work / "clock_gate_cell.sv"
    cell.write_text(CLOCK_GATE_CELL)

    gold_files = " ".join([str(cell)] + files)
    gate_files = " ".join([str(cell)] + [f for f in files if f != str(source)] + [str(copy)])
    read_gold = READ.format(top=module, files=gold_files)
    read_gate = READ.format(top=f"{module}_mutant", files=gate_files)
    if mutant["kind"] == "combinational":
        blacklist = work / "blacklist.txt"
        blacklist.write_text(mutant["changed"] + "\n")
        script = COMBINATIONAL.format(read_gold=read_gold, read_gate=read_gate, module=module,
                                      blacklist=blacklist)
    else:
        script = COUNTER.format(read_gold=read_gold, read_gate=read_gate, cut=CUT)
    ys = work / "proof.ys"
    ys.write_text(f"# {name}, written by scripts/prove_mutant.py\n" + script)
    log = work / "proof.log"
    status = subprocess.run([args.yosys, "-q", "-l", str(log), str(ys)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    lines = log.read_text().splitlines() if log.exists() else []
    if mutant["kind"] == "combinational":
        found = [l.strip() for l in lines if "are proven and" in l]
        proved = status == 0 and any(l.strip() == "Equivalence successfully proven!" for l in lines)
    else:
        found = [l.strip() for l in lines if l.startswith("Induction step proven") or "failed" in l.lower()]
        proved = status == 0 and any(l.startswith("Induction step proven: SUCCESS!") for l in lines)
    for line in found[-2:]:
        print(f"prove_mutant: {line}")
    errors = [l.strip() for l in lines if l.startswith("ERROR")]
    for line in errors:
        print(f"prove_mutant: {line}")
    if proved:
        print(f"prove_mutant: PASS, {name} is equal to {mutant['file']} (log {log})")
        return 0
    print(f"prove_mutant: FAIL, {name} was not proved equal (exit status {status}, log {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
