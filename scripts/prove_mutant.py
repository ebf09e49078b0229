#!/usr/bin/env python3
"""Prove that a surviving mutant of the sign-off draw changes no output.

The mutant check of the sign-off command leaves control mutants whose own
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
* 99 (bfa_membank, no reset of token_q in bank 0): proved in two steps. The
  bank step wraps the module and its copy so that load_token reads zero
  unless load_state is LOADING and read_token reads zero unless read_valid,
  and proves every output of the two wrappers equal from a state of zeros for
  every input sequence (miter and SymbiYosys with ABC pdr). It first requires
  that token_q reaches no output but load_token, read_token, status and
  last_token. The reader step proves the top level equal to a copy whose
  parser and fetch unit see the two tokens masked in the same way (equiv_make,
  equiv_struct and equiv_simple), once with each bank module.

--fault writes a change that does alter the function in place of the mutant
(FINISH never left, bit 0 of sd_count inverted, or the lost reset with the
STATUS token shown in every state), which the proof must reject. The clock-gate cell is read as a wire from CLK to GCLK: the proofs
compare register inputs and gate enables within one cycle, or logic on the
free clock only, so the gating itself does not enter them.
"""

import argparse
import json
import pathlib
import re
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
    "99": {
        "file": "rtl/bfa_membank.sv",
        "module": "bfa_membank",
        "edits": [("        state_q[b]  <= EMPTY;\n        token_q[b]  <= '0;\n",
                   "        state_q[b]  <= EMPTY;\n        if (b != 0) token_q[b]  <= '0;\n")],
        "fault": [("        state_q[b]  <= EMPTY;\n        token_q[b]  <= '0;\n",
                   "        state_q[b]  <= EMPTY;\n        if (b != 0) token_q[b]  <= '0;\n"),
                  ("{load_loading ? token_q[load_bank_q] : 6'd0,", "{token_q[load_bank_q],")],
        "kind": "masked",
        "changed": "token_q",
    },
}

CLOCK_GATE_CELL = """\
// Clock-gate cell read as a wire for the mutant proofs (written by scripts/prove_mutant.py)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule
"""

# The SRAM macro is held as a one-word register, so that its output still depends on every pin
# without a 32-kbit array in the proof.
SRAM_CELL = """\
// One-word stand-in of the SRAM macro for the mutant proofs (written by scripts/prove_mutant.py)
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
  always_ff @(posedge clk) if (ce_in) rd_out <= we_in ? wd_in : {rd_out[127:8], rd_out[7:0] ^ addr_in};
endmodule
"""

TIE_CELLS = ["tb/models/TIEHIx1_ASAP7_75t_L.sv", "tb/models/TIELOx1_ASAP7_75t_L.sv"]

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

# Bank step: the outputs of both wrappers compared in every cycle from a state of zeros
BANK = """\
{read_gold}
select -set reach w:u_bank.token_q* %co* o:* %i
select -assert-min 1 @reach
select -assert-none @reach o:load_token_seen %d o:read_token_seen %d o:status_seen %d o:last_token_seen %d
rename {module}_view gold
design -stash gold
{read_gate}
rename {module}_mutant_view gate
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero
zinit -all
write_rtlil {work}/miter.il
"""

SBY = """\
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
{work}/miter.il
"""

# Reader step: the nets that carry the unmasked tokens into the parser and the formatter lose
# their names, so that equiv_make does not pair them.
READERS = """\
{read_gold}
select -assert-count 5 w:u_parser.load_token w:u_fetch.read_token w:identity w:u_fetch.identity w:u_formatter.identity
rename -hide w:u_parser.load_token w:u_fetch.read_token w:identity w:u_fetch.identity w:u_formatter.identity
rename bfa gold
design -stash gold
{read_gate}
select -assert-count 5 w:u_parser.load_token w:u_fetch.read_token w:identity w:u_fetch.identity w:u_formatter.identity
rename -hide w:u_parser.load_token w:u_fetch.read_token w:identity w:u_fetch.identity w:u_formatter.identity
rename bfa_masked gate
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status -assert
"""

READER_EDITS = [
    ("    .load_token     (load_token),\n    .load_mask      (load_mask),\n    .last_valid     (last_valid),\n"
     "    .last_token     (last_token),\n    .open_bank",
     "    .load_token     (load_state == 2'd1 ? load_token : 6'd0),\n    .load_mask      (load_mask),\n"
     "    .last_valid     (last_valid),\n    .last_token     (last_token),\n    .open_bank"),
    ("    .read_token      (read_token),\n", "    .read_token      (read_valid ? read_token : 6'd0),\n"),
    ("module bfa #(", "module bfa_masked #("),
]


def view(module, text):
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", text.split(");")[0], re.M)
    lines = [f"module {module}_view ("]
    lines.append(",\n".join(f"  input  logic {width} {name}" if way == "input" else f"  output logic {width} {name}_seen"
                            for way, width, name in ports))
    lines.append(");")
    lines += [f"  logic {width} {name};" for way, width, name in ports if way == "output"]
    lines.append(f"  {module} u_bank (.*);")
    for way, width, name in ports:
        if way != "output":
            continue
        if name == "load_token":
            lines.append("  assign load_token_seen = load_state == 2'd1 ? load_token : '0;")
        elif name == "read_token":
            lines.append("  assign read_token_seen = read_valid ? read_token : '0;")
        else:
            lines.append(f"  assign {name}_seen = {name};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def yosys(script, log, tool):
    return subprocess.run([tool, "-q", "-l", str(log), str(script)],
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode


def prove_masked(args, mutant, name, work, files, text, mutated):
    module = mutant["module"]
    source = str(ROOT / mutant["file"])
    cells = work / "cells.sv"
    cells.write_text(CLOCK_GATE_CELL + SRAM_CELL)
    ties = [str(ROOT / f) for f in TIE_CELLS]
    read = READ.replace("read_slang", "read_slang -D SYNTHESIS")

    # Prove the bank step
    print(f"prove_mutant: {name}, bank step: {module} against its copy, tokens masked, ABC pdr")
    copy = work / f"{module}_mutant.sv"
    copy.write_text(f"// {name} of {mutant['file']}, written by scripts/prove_mutant.py\n" +
                    edit(mutated, [(f"module {module} (", f"module {module}_mutant (")]))
    views = work / "views.sv"
    views.write_text(view(module, text) + view(f"{module}_mutant", text))
    bank_files = [str(cells), str(ROOT / "rtl/bfa_clock_gate.sv"), str(ROOT / "rtl/bfa_sram.sv")]
    script = BANK.format(read_gold=read.format(top=f"{module}_view", files=" ".join(bank_files + [source, str(views)])),
                         read_gate=read.format(top=f"{module}_mutant_view", files=" ".join(bank_files + [str(copy), str(views)])),
                         module=module, work=work)
    ys = work / "bank.ys"
    ys.write_text(f"# {name}, bank step, written by scripts/prove_mutant.py\n" + script)
    log = work / "bank.log"
    status = yosys(ys, log, args.yosys)
    if status != 0:
        for line in [l.strip() for l in log.read_text().splitlines() if l.startswith("ERROR")] if log.exists() else []:
            print(f"prove_mutant: {line}")
        print(f"prove_mutant: FAIL, {name}: the bank step did not build its miter (exit status {status}, log {log})")
        return 1
    sby = work / "bank.sby"
    sby.write_text(SBY.format(work=work))
    try:
        run = subprocess.run([args.sby, "-f", "-d", str(work / "bank"), str(sby)], capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"prove_mutant: FAIL, {name}: the bank step did not finish in {args.timeout} s")
        return 1
    except FileNotFoundError:
        print(f"prove_mutant: FAIL, {name}: {args.sby} is not installed")
        return 1
    (work / "bank_sby.log").write_text(run.stdout + run.stderr)
    done = [l for l in run.stdout.splitlines() if " DONE " in l or "summary:" in l]
    for line in done[-3:]:
        print(f"prove_mutant: {line.split('] ', 1)[-1]}")
    if not (run.returncode == 0 and any("DONE (PASS" in l for l in done)):
        print(f"prove_mutant: FAIL, {name} was not proved equal in the bank step (log {work / 'bank_sby.log'})")
        return 1

    # Prove the reader step with the RTL bank and with the copy
    top = ROOT / "rtl/bfa.sv"
    masked = work / "bfa_masked.sv"
    masked.write_text("// Top level with masked tokens, written by scripts/prove_mutant.py\n" + edit(top.read_text(), READER_EDITS))
    same = work / "readers" / f"{module}.sv"
    same.parent.mkdir(exist_ok=True)
    same.write_text(f"// {name} of {mutant['file']}, written by scripts/prove_mutant.py\n" + mutated)
    for label, bank in (("RTL bank", source), ("mutant bank", str(same))):
        print(f"prove_mutant: {name}, reader step with the {label}: top level against masked tokens")
        gold_files = [str(cells)] + ties + [bank if f == source else f for f in files]
        gate_files = [str(cells)] + ties + [bank if f == source else f for f in files if f != str(top)] + [str(masked)]
        script = READERS.format(read_gold=read.format(top="bfa", files=" ".join(gold_files)),
                                read_gate=read.format(top="bfa_masked", files=" ".join(gate_files)))
        tag = label.split()[0].lower()
        ys = work / f"readers_{tag}.ys"
        ys.write_text(f"# {name}, reader step with the {label}, written by scripts/prove_mutant.py\n" + script)
        log = work / f"readers_{tag}.log"
        status = yosys(ys, log, args.yosys)
        lines = log.read_text().splitlines() if log.exists() else []
        for line in [l.strip() for l in lines if "are proven and" in l or l.startswith("ERROR")][-2:]:
            print(f"prove_mutant: {line}")
        if not (status == 0 and any(l.strip() == "Equivalence successfully proven!" for l in lines)):
            print(f"prove_mutant: FAIL, {name} was not proved equal in the reader step (exit status {status}, log {log})")
            return 1

    print(f"prove_mutant: PASS, {name} is equal to {mutant['file']} (logs in {work})")
    return 0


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
    parser.add_argument("--sby", default="sby")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the bank step of 99")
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
    if mutant["kind"] == "masked":
        return prove_masked(args, mutant, name, work, files, text, mutated)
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
