#!/usr/bin/env python3
"""Proofs for the surviving mutants that no port of the top can show (runs/mutant_survivors.rst)."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TIME_LIMIT = 900

# Key cache of the decryption engine. Each entry gives the mutant's own copy of the registers that it changes: when
# key_valid is cleared by a tag write, when it is set (with round key 10 written), when round key 10 is written
# besides, and when a key store write marks the entry stale. The two controls change something that a port can show,
# so their bounded runs must fail.
KEY_CACHE = {
    "6": ("tag_write_shadow && c != 0", "expansion_done", "1'b0", "1'b1"),
    "108": ("tag_write_shadow", "(stage_state == STAGE_EXPAND && !restart)", "1'b0", "1'b1"),
    "control_stale_key": ("tag_write_shadow", "expansion_done", "1'b0", "c != 0"),
    "control_round_key": ("tag_write_shadow", "expansion_done", "block_start", "1'b1"),
}

KEY_CACHE_SHADOW = """
  // Mutant's copy of key_valid, and a flag for a round key 10 that only the mutant has written. Both copies of the
  // round key take the same value when both are written, so the flag stands for the 128-bit copy.
  logic [3:0] shadow_valid;
  logic [3:0] shadow_differs;

  for (genvar c = 0; c < 4; c++) begin : g_shadow
    logic selected_shadow;
    logic tag_write_shadow;
    logic set_shadow;

    assign selected_shadow = stage_channel == 2'(c);
    assign tag_write_shadow = selected_shadow && stage_state == STAGE_CHECK && !restart && !stage_hit;
    assign set_shadow = selected_shadow && {valid_set};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_differs[c] <= 1'b0;
      end else if (selected_shadow && expansion_done) begin
        shadow_differs[c] <= 1'b0;
      end else if (set_shadow || (selected_shadow && {key_write})) begin
        shadow_differs[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_valid[c] <= 1'b0;
      end else begin
        if ({valid_clear}) begin
          shadow_valid[c] <= 1'b0;
        end
        if ((selected_shadow && key_done) || set_shadow) begin
          shadow_valid[c] <= 1'b1;
        end
        if (write_pending && write_address[7:3] == key_tag[c] && {store_clear}) begin
          shadow_valid[c] <= 1'b0;
        end
      end
    end
  end

  // Every read of key_valid and of round key 10 must agree between the two
  logic shadow_hit;

  assign shadow_hit = shadow_valid[stage_channel] && key_tag[stage_channel] == stage_key
                      && key_is_des[stage_channel] == stage_des;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (stage_state != STAGE_CHECK || stage_hit == shadow_hit);
      for (int c = 0; c < 4; c++) begin
        assert (!((aes_start || des_start) && select_last_round_key[c] && shadow_differs[c]));
      end
      assert (!(aes_start_next && uses_last_round_key && !expand_start_next && shadow_differs[stage_channel]));
    end
  end

endmodule
"""

KEY_CACHE_SBY = """[options]
mode {mode}
depth 30
multiclock off

[engines]
{engine}

[script]
read_verilog -formal free_cores.v
read_slang bpi_decrypt.sv bpi_channel_state.sv
read_verilog -formal key_cache_harness.v
prep -top key_cache_harness
async2sync
dffunmap

[files]
free_cores.v
key_cache_harness.v
bpi_decrypt.sv
{channel_state}
"""

# Deframer: mutant 90 takes the header path for key_sequence_next alone on a stuffing byte of an idle channel. The
# control drops the idle test and the element position test, which changes key_sequence_next on real headers.
DEFRAMER_LINE = """          IDLE, HEADER: begin
            if (state == HEADER || data != 8'hFF) begin
"""

DEFRAMER_MUTANT = """          IDLE, HEADER: begin
            if ({condition}) begin
              if (header_index != 9'd0 && header_index != 9'd1 && header_index != 9'd2 && header_index != 9'd3
                  && header_index < hcs_start && element_left != 4'd0
                  && element_type == 4'd4 && element_length == 4'd4{position}) begin
                key_sequence_next = data[4];
              end
            end
            if (state == HEADER || data != 8'hFF) begin
"""

DEFRAMERS = {
    "90": ("!(state == HEADER || data != 8'hFF)", " && element_position == 3'd0"),
    "control": ("1'b1", ""),
}

DEFRAMER_SCRIPT = """read_slang {frozen} --top deframer
proc
async2sync
opt_clean
rename deframer gold
design -stash gold
read_slang deframer_mutant.sv --top deframer_mutant
proc
async2sync
opt_clean
rename deframer_mutant gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
"""

# Readers of a partition output bus in the top (mutant 97 sits behind frm_bytes). frm_status is read, so its count
# must differ from frm_bytes's.
READERS_SCRIPT = """{libraries}
read_slang --keep-hierarchy --ignore-assertions --top dsmac {files}
hierarchy -top dsmac
proc
select -assert-count 1 dsmac/w:frm_bytes
select -assert-none dsmac/w:frm_bytes %co1 dsmac/w:frm_bytes %d
select -assert-min 1 dsmac/w:frm_status %co1 dsmac/w:frm_status %d
"""


def run(command, folder, log):
    with open(folder / log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def key_cache(out, name):
    valid_clear, valid_set, key_write, store_clear = KEY_CACHE[name]
    folder = out / f"key_cache_{name}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    source = (REPOSITORY / "rtl/group/bpi_decrypt.sv").read_text()
    end = source.rstrip().rfind("endmodule")
    shadow = KEY_CACHE_SHADOW.format(valid_clear=valid_clear, valid_set=valid_set, key_write=key_write,
                                     store_clear=store_clear)
    (folder / "bpi_decrypt.sv").write_text(source[:end] + shadow.lstrip("\n"))
    shutil.copy(REPOSITORY / "rtl/group/bpi_channel_state.sv", folder)
    shutil.copy(HERE / "free_cores.v", folder)
    shutil.copy(HERE / "key_cache_harness.v", folder)
    control = name.startswith("control")
    mode, engine = ("bmc", "smtbmc yices") if control else ("prove", "abc pdr")
    sby = KEY_CACHE_SBY.format(mode=mode, engine=engine, channel_state="bpi_channel_state.sv")
    (folder / "key_cache.sby").write_text(sby)
    code = run(["sby", "-f", "key_cache.sby"], folder, "sby.log")
    status = (folder / "key_cache" / "status").read_text().split()[0] if (folder / "key_cache/status").exists() else None
    if code is None or status not in ("PASS", "FAIL"):
        return False, f"key cache {name}: sby did not finish (status {status})"
    if control:
        return status == "FAIL", f"key cache {name}: bounded run {status}, must fail"
    return status == "PASS", f"key cache mutant {name}: proof {status}"


def deframer(out, name):
    condition, position = DEFRAMERS[name]
    folder = out / f"deframer_{name}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    frozen = REPOSITORY / "rtl/group/deframer.sv"
    source = frozen.read_text()
    if source.count(DEFRAMER_LINE) != 1 or source.count("module deframer (") != 1:
        return False, f"deframer {name}: the changed line is not found once in {frozen}"
    source = source.replace(DEFRAMER_LINE, DEFRAMER_MUTANT.format(condition=condition, position=position))
    (folder / "deframer_mutant.sv").write_text(source.replace("module deframer (", "module deframer_mutant ("))
    (folder / "equiv.ys").write_text(DEFRAMER_SCRIPT.format(frozen=frozen))
    code = run(["yosys", "-q", "-l", "equiv.log", "equiv.ys"], folder, "yosys.log")
    log = (folder / "equiv.log").read_text() if (folder / "equiv.log").exists() else ""
    proven = "Equivalence successfully proven!" in log
    if code is None:
        return False, f"deframer {name}: yosys timed out"
    if name == "control":
        unproven = "unproven $equiv cells in 'equiv_status -assert'" in log and "key_sequence_next" in log
        return code != 0 and unproven, f"deframer {name}: {'not proven' if code else 'proven'}, must not be"
    return code == 0 and proven, f"deframer mutant {name}: {'proven' if proven else 'not proven'}"


def readers(out):
    folder = out / "frm_bytes"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if "PDK_ROOT" not in os.environ:
        return False, "frm_bytes of the partitions: PDK_ROOT is not set"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    design = json.loads((REPOSITORY / "design.json").read_text())
    files = " ".join(str(REPOSITORY / name) for name in design["files"])

    # Kit cells and SRAMs stay boxes
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in design["macros"]
                  if name.startswith("RM_IHPSG13_")]
    missing = [path for path in libraries if not path.is_file()]
    if missing:
        return False, f"frm_bytes of the partitions: {missing[0]} is missing"
    lines = "\n".join(f"read_liberty -lib {path}" for path in libraries)
    (folder / "readers.ys").write_text(READERS_SCRIPT.format(libraries=lines, files=files))
    code = run(["yosys", "-l", "readers.log", "readers.ys"], folder, "yosys.log")
    return code == 0, f"frm_bytes of the partitions: {'no reader in dsmac' if code == 0 else 'check failed'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(REPOSITORY / "build" / "mutants"))
    out = Path(parser.parse_args().out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("sby", "yosys", "yosys-smtbmc"):
        if shutil.which(tool) is None:
            print(f"mutant proofs: {tool} not found")
            print("MUTANT PROOFS FAIL")
            return 1
    results = [key_cache(out, name) for name in KEY_CACHE]
    results += [deframer(out, name) for name in DEFRAMERS]
    results.append(readers(out))
    for passed, text in results:
        print(f"{'pass' if passed else 'FAIL'}  {text}")
    passed = all(item[0] for item in results)
    print("MUTANT PROOFS PASS" if passed else "MUTANT PROOFS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
