#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNITS = ROOT / "tests" / "units"

# One edit each. A mutant that no test can kill is listed with its reason and
# must survive, so that an edit of the RTL that changes this shows up.
MUTANTS = [
    ("fec_deinterleaver.v", "in_valid <= llr_valid & ~rst;", "in_valid <= llr_valid;"),
    ("fec_deinterleaver.v", "frame_group - 4'd7 : frame_group + 4'd5", "frame_group - 4'd5 : frame_group + 4'd7"),
    ("fec_deinterleaver.v", "(frame_group == 4'd7)", "(frame_group == 4'd11)"),
    ("fec_deinterleaver.v", "(~in_valid | in_start)", "(~in_valid)"),
    ("fec_deinterleaver.v", ": (in_valid & ~in_start);", ": 1'b0;"),
    ("fec_deinterleaver.v", "llr[0] | is_minus16", "llr[0]"),
    ("fec_deinterleaver.v", "write_word[80*i + 5*r +: 5]", "write_word[80*(2-i) + 5*r +: 5]"),
    ("fec_deinterleaver.v", "dl_window_start & (read_pending | frame_done)", "dl_window_start & read_pending"),
    ("fec_deinterleaver.v", "(read_pending | frame_done) & ~dl_window_start", "(read_pending | frame_done)"),
    ("fec_deinterleaver.v", "read_active & (read_group == 4'd0)", "read_active & (read_group == 4'd1)"),
    ("fec_deinterleaver.v", "{1'b0, stamp, in_settings}", "{1'b0, stamp + 9'd1, in_settings}"),
    ("fec_deinterleaver.v", "in_valid | frame_open | framing_error |", "in_valid | frame_open |"),
    ("fec_deinterleaver.v", "fetch_valid | out_valid;", "fetch_valid;"),
    ("fec_deinterleaver.v", "framing_error | read_pending | read_active", "framing_error | read_active"),
    ("fec_deinterleaver.v", "llr_data & {240{llr_valid}}", "llr_data"),
    ("fec_deinterleaver.v", "frame_group <= 4'd5;\n", "frame_group <= 4'd5;\n                write_bank <= write_bank + {1'b0, frame_open};\n"),
    ("fec_crossbar.v", "window_start <= (phase == 4'd8);", "window_start <= (phase == 4'd9);"),
    ("fec_crossbar.v", "if (phase == 4'd2) begin", "if (phase == 4'd3) begin"),
    ("fec_crossbar.v", "if (slot == CORES - 1) begin", "if (slot == CORES) begin"),
    ("fec_crossbar.v", "deal3_first <= deal2_select & {CORES{deal2_first}};", "deal3_first <= {CORES{deal2_first}};"),
    ("fec_crossbar.v", "localparam ROW = (c < UPPER) ? 0 : 1;", "localparam ROW = (c < UPPER - 1) ? 0 : 1;"),
    ("fec_crossbar.v", " & {COLLECT_WIDTH{collect1_valid[c]}}", ""),
    ("fec_crossbar.v", "collect2_first <= |collect1_first;", "collect2_first <= |collect1_valid;"),
    ("fec_crossbar.v", "{dl_anchor, dl_erase_en, dl_thresh, dl_norm, dl_data}", "{dl_anchor, dl_erase_en, dl_norm[1:0], dl_thresh, dl_norm[2], dl_data}"),
    ("fec_crossbar.v", "assign clock_enable = dl_valid | ", "assign clock_enable = "),
    ("fec_crossbar.v", "(|deal2_select) | (|cr_valid) |", "(|deal2_select) |"),
    ("fec_crossbar.v", "stamp_count <= 9'd0;", "stamp_count <= 9'd1;"),
    ("fec_crossbar.v", "{|(deal2_select & ~upper_mask), |(deal2_select & upper_mask)}", "{|(deal2_select & upper_mask), |(deal2_select & ~upper_mask)}"),
    ("erasure_marker.v", "144'h3b635934d94171c1731d272dd2161b321c4a", "144'h3b635934d94171c1731d272dd2161b321c4b"),
    ("erasure_marker.v", "144'h6d2d5abf929dc8a891eeff3162c55e967bc4", "144'h7d2d5abf929dc8a891eeff3162c55e967bc4"),
    ("erasure_marker.v", "assign rotated[i] = doubled[low +: 16];", "assign rotated[i] = doubled[5'd16 - low +: 16];"),
    ("erasure_marker.v", "((unsat[0] & unsat[1]) | (unsat[0] & unsat[2]) | (unsat[1] & unsat[2]))", "(unsat[0] | unsat[1] | unsat[2])"),
    ("erasure_marker.v", "(count_group == 4'd10)", "(count_group == 4'd9)"),
    ("erasure_marker.v", "(count_group == 4'd0) & (|syndrome_hold)", "(count_group == 4'd0)"),
    ("erasure_marker.v", " & {16{~in_first}}", ""),
    ("erasure_marker.v", "in_last <= col_valid & beat_hot[11];", "in_last <= col_valid & beat_hot[10];"),
    ("erasure_marker.v", "(first_thresh == 2'd2);", "(first_thresh == 2'd3);"),
    ("erasure_marker.v", "in_valid | count_active | out_valid", "in_valid | out_valid"),
    ("erasure_marker.v", "first_erase_en & (first_thresh == 2'd0);", "(first_thresh == 2'd0);"),
    ("erasure_marker.v", "if (in_valid & in_last) begin", "if (in_valid) begin"),
    ("erasure_marker.v", "if (col_valid & col_first) begin", "if (col_valid) begin"),
    ("erasure_marker.v", "{1'b1, ~count_shift[4*(3*l+i) +: 4]}", "{1'b1, count_shift[4*(3*l+i) +: 4]}"),
    ("erasure_marker.v", "            count_active <= 1'b0;\n            count_group <= 4'd0;\n", "            count_group <= 4'd0;\n"),
]

# The settings register loads with every beat, and loading it on llr_start
# alone gives the same value at every accepted start.
EQUIVALENT = [
    ("fec_deinterleaver.v", "if (llr_valid) begin\n            in_settings", "if (llr_start) begin\n            in_settings"),
]

MACROS = ["macros/ICGx1_ASAP7_75t_R.v", "macros/fakeram7_64x256.v"]
BENCHES = {
    "fec_deinterleaver.v": ("tb_fec_deinterleaver", ["fec_deinterleaver.v", "sram_64x256_sp.v", "fec_sync2.v", "fec_clock_gate.v"],
                            [["+seed=1", "+rounds=3000"], ["+seed=2", "+rounds=3000"]]),
    "fec_crossbar.v": ("tb_fec_crossbar", ["fec_crossbar.v", "fec_clock_gate.v"],
                       [["-G", "CORES=3", "+seed=1"], ["-G", "CORES=6", "+seed=1"]]),
    "erasure_marker.v": ("tb_erasure_marker", ["erasure_marker.v", "fec_clock_gate.v"],
                         [["+vectors={vectors}"], ["+vectors={vectors}", "+resets"]]),
}


def killed(folder, name, vectors):
    top, files, runs = BENCHES[name]
    file_list = folder / "files.f"
    sources = ["+incdir+%s" % UNITS, str(UNITS / (top + ".sv"))] + [str(folder / "rtl" / path) for path in files + MACROS]
    file_list.write_text("\n".join(sources) + "\n")
    for words in runs:
        words = [word.format(vectors=vectors) for word in words]
        try:
            result = subprocess.run(["poppy", "sim", "-f", str(file_list), "--top", top] + words,
                                    capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            return True
        log = result.stdout + result.stderr
        if result.returncode != 0 or ("PASS " + top) not in log or "FAIL" in log or "ERROR" in log:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "units" / "mutants")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    vectors = args.out / "marker_vectors"
    subprocess.run([sys.executable, str(UNITS / "marker_vectors.py"), "--out", str(vectors)], check=True,
                   capture_output=True)

    misses = 0
    for index, (name, old, new, expect_killed) in enumerate([m + (True,) for m in MUTANTS] + [m + (False,) for m in EQUIVALENT]):
        source = (ROOT / "rtl" / name).read_text()
        label = "mutant %02d %s: %s" % (index, name, old.strip().splitlines()[0][:60])
        if source.count(old) != 1:
            print("FAIL %s (the text to change is not found once)" % label)
            misses += 1
            continue
        folder = args.out / ("m%02d" % index)
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl" / "macros").mkdir(parents=True)
        for path in (ROOT / "rtl").glob("*.v"):
            shutil.copy(path, folder / "rtl" / path.name)
        for path in (ROOT / "rtl" / "macros").glob("*.v"):
            shutil.copy(path, folder / "rtl" / "macros" / path.name)
        (folder / "rtl" / name).write_text(source.replace(old, new))
        outcome = killed(folder, name, vectors)
        if outcome == expect_killed:
            print("ok   %s (%s)" % (label, "killed" if outcome else "survives, equivalent"))
        else:
            print("FAIL %s (%s)" % (label, "killed" if outcome else "survived"))
            misses += 1

    if misses:
        print("FAIL %d mutants" % misses)
        sys.exit(1)
    print("PASS unit mutants")


if __name__ == "__main__":
    main()
