import argparse
import re
import subprocess
import sys
from pathlib import Path

MODELS = "tests/proofs/macro_models.sv"
RAMS = ("u_data_ram", "u_side_ram")


def fail(message):
    print(f"PROOF FAIL: {message}")
    sys.exit(1)


def mutate(source, target, line, old, new):
    lines = source.read_text().splitlines(keepends=True)
    if line < 1 or line > len(lines) or lines[line - 1].count(old) != 1:
        fail(f"{source}:{line} does not hold '{old}' exactly once")
    lines[line - 1] = lines[line - 1].replace(old, new)
    text, renamed = re.subn(rf"^module {source.stem}\b", f"module {source.stem}_mutant", "".join(lines),
                            count=1, flags=re.M)
    if renamed != 1:
        fail(f"{source} does not declare module {source.stem}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--modules", required=True, help="RTL modules of the environment, comma-separated")
    parser.add_argument("--miter", required=True, type=Path)
    parser.add_argument("--file", required=True, help="RTL file of the mutant")
    parser.add_argument("--line", required=True, type=int)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--models", type=Path, default=Path(MODELS), help="proof models of the kit cells")
    parser.add_argument("--wiring", type=Path,
                        help="yosys commands that drive the models' free wires after flatten, in place of one "
                             "read-data input shared by both sides")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    source = args.rtl / args.file
    mutant = args.work / args.file
    mutate(source, mutant, args.line, args.old, args.new)
    top = args.miter.stem
    print(f"{args.file}:{args.line}: '{args.old}' becomes '{args.new}' in {top}")
    files = [args.rtl / f"{m}.sv" for m in args.modules.split(",")] + [mutant, args.miter]

    # one read-data input for the macros of both sides
    wiring = "\n".join([f"connect -set u_gate.{ram}.u_macro.read_data u_gold.{ram}.u_macro.read_data"
                         for ram in RAMS] + ["expose -input w:u_gold.u_*_ram.u_macro.read_data"])
    if args.wiring:
        wiring = args.wiring.read_text().strip()
    aiger = args.work / "miter.aig"
    witness = args.work / "miter.aiw"
    reduced = args.work / "scorr.aig"
    script = args.work / "miter.ys"
    aiger.unlink(missing_ok=True)
    witness.unlink(missing_ok=True)
    reduced.unlink(missing_ok=True)

    # the gated clocks and the clock-gate latches on one global clock, from zeros
    script.write_text(f"""read_slang --top {top} --ignore-timing --ignore-assertions {args.models} {' '.join(str(f) for f in files)}
hierarchy -top {top}
proc
flatten
{wiring}
opt_clean
clk2fflogic
setundef -zero -init
delete t:$scopeinfo
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
select -assert-count 1 o:*
write_aiger -zinit -ywmap {args.work}/miter.ywmap {aiger}
""")
    yosys = subprocess.run(["yosys", "-q", "-l", str(args.work / "miter.log"), "-s", str(script)],
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if yosys.returncode != 0 or not aiger.exists():
        fail(f"yosys could not build the miter, see {args.work}/miter.log")

    # The time limit goes to pdr and to the whole run, so that a proof that
    # is still open at the limit ends as a failure.
    commands = (f"read_aiger {aiger}; strash; scorr; write_aiger {reduced}; pdr -T {args.seconds}; "
                f"print_status; write_cex -a {witness}")
    try:
        abc = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True,
                             timeout=args.seconds + 300)
    except subprocess.TimeoutExpired:
        fail(f"abc did not finish in {args.seconds + 300} s")
    (args.work / "abc.log").write_text(abc.stdout + abc.stderr)

    frame = re.search(r"was asserted in frame (\d+)", abc.stdout)
    if frame:
        # two frames of the miter make one clock cycle
        fail(f"the mutant differs from the design {int(frame.group(1)) // 2} cycles after a start "
             f"of zeros, see {witness}")
    # When scorr alone leaves the output at constant 0, no latch is left and
    # pdr reports the property undecided.
    lines = reduced.read_bytes().split(b"\n", 2) if reduced.exists() else []
    constant = len(lines) == 3 and lines[0].split()[3:5] == [b"0", b"1"] and lines[1] == b"0"
    if abc.returncode != 0 or not ("Property proved" in abc.stdout or constant):
        fail(f"undecided, see {args.work}/abc.log")
    print(f"PROOF PASS: the two sides of {top} never differ")


if __name__ == "__main__":
    main()
