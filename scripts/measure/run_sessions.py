#!/usr/bin/env python3
"""Timer sessions on a finished build: endpoint hold, clock pin slew and clock power."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CORNER_VIEW = {"ss": "slow", "tt": "typical", "ff": "fast"}


def jobs(build, signoff, work):
    bank = build / "dir_bank"
    top = build / "dir_slice"
    eco = build / "eco"
    bank_view = bank / "views"
    found = []

    # Endpoint hold at FF, block against flat and placed against routed
    for mode in ("func", "shift"):
        common = {"HOLD_CORNER": "ff"}
        bank_files = {"HOLD_BANK_NETLIST": bank / "6_final.v", "HOLD_BANK_SPEF": bank_view / "dir_bank_ff.spef"}
        top_files = {"HOLD_TOP_NETLIST": top / "6_final.v", "HOLD_TOP_SPEF": top / "views/dir_slice_ff.spef"}
        bank_sdc = bank / f"6_final.{mode}.sdc"
        top_sdc = top / f"6_final.{mode}.sdc"
        views = {
            "bank": ("sta", {**bank_files, "HOLD_SDC": bank_sdc}),
            "flat": ("sta", {**bank_files, **top_files, "HOLD_SDC": top_sdc}),
            "top": ("sta", {**top_files, "HOLD_SDC": top_sdc, "HOLD_BANK_VIEW": bank_view / "dir_bank_fast.lib"}),
            "bank_placed": ("openroad", {"HOLD_ODB": bank / "4_cts.odb", "HOLD_SDC": bank_sdc}),
            "top_placed": ("openroad", {"HOLD_ODB": top / "4_cts.odb", "HOLD_SDC": top_sdc,
                                        "HOLD_BANK_VIEW": bank_view / "dir_bank_fast.lib"}),
            "eco_top": ("sta", {"HOLD_TOP_NETLIST": eco / "6_final.v", "HOLD_TOP_SPEF": eco / "views/dir_slice_ff.spef",
                                "HOLD_SDC": eco / f"6_final.{mode}.sdc",
                                "HOLD_BANK_VIEW": bank_view / "dir_bank_fast.lib"}),
        }
        for view, (tool, settings) in views.items():
            out = work / "hold" / f"{mode}_{view}.tsv"
            found.append((tool, "endpoint_hold.tcl", out, "endpoint hold:",
                          {**common, **settings, "HOLD_VIEW": view.replace("eco_", ""), "HOLD_OUT": out}))

    # Clock pin slew in mode func at every corner, with the sign-off extraction
    trees = {
        "bank": ("bank", bank / "6_final.v", signoff / "dir_bank", bank / "6_final.func.sdc"),
        "top": ("top", top / "6_final.v", signoff / "dir_slice", top / "6_final.func.sdc"),
        "eco": ("top", eco / "6_final.v", signoff / "dir_slice-eco", eco / "6_final.func.sdc"),
    }
    for tree, (view, netlist, results, sdc) in trees.items():
        for corner in ("ss", "tt", "ff"):
            out = work / "slew" / f"{tree}_{corner}.tsv"
            found.append(("sta", "clock_pin_slew.tcl", out, "clock pin slew:", {
                "SLEW_VIEW": view, "SLEW_CORNER": corner, "SLEW_SDC": sdc, "SLEW_NETLIST": netlist,
                "SLEW_SPEF": results / f"parasitics/{corner.upper()}.spef",
                "SLEW_BANK_VIEW": bank_view / f"dir_bank_{CORNER_VIEW[corner]}.lib", "SLEW_OUT": out}))

    # Clock power at TT with the workload's activity
    for level, (view, netlist, results) in {"bank": ("bank", bank / "6_final.v", signoff / "dir_bank"),
                                            "top": ("top", top / "6_final.v", signoff / "dir_slice")}.items():
        out = work / "power" / f"{level}.tsv"
        found.append(("sta", "clock_power.tcl", out, "clock power:", {
            "POWER_VIEW": view, "POWER_NETLIST": netlist, "POWER_SPEF": results / "parasitics/TT.spef",
            "POWER_ACTIVITY": results / "activity/activity.tcl",
            "POWER_BANK_VIEW": bank_view / "dir_bank_typical.lib", "POWER_OUT": out}))
    return found


def run(job, flow_root):
    tool, script, out, done, settings = job
    out.parent.mkdir(parents=True, exist_ok=True)
    log = out.with_suffix(".log")
    env = dict(os.environ, FLOW_ROOT=str(flow_root), **{key: str(value) for key, value in settings.items()})
    # One thread a session, so that four sessions stay within four cores.
    command = [tool, "-threads", "1", "-no_init", "-no_splash", "-exit", str(HERE / script)]
    with open(log, "w") as channel:
        try:
            status = subprocess.run(command, env=env, stdout=channel, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            return f"{out.name}: timed out, see {log}"
    text = log.read_text()
    if status != 0 or done not in text or f"{done} FAIL" in text or not out.is_file():
        return f"{out.name}: failed (exit {status}), see {log}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--flow-root", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--only", default="", help="run only outputs whose name holds this text")
    args = parser.parse_args()

    selected = [job for job in jobs(args.build, args.signoff, args.work) if args.only in str(job[2])]
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions) as pool:
        for job, failure in zip(selected, pool.map(lambda job: run(job, args.flow_root), selected)):
            print(failure or f"{job[2].relative_to(args.work)}: done", flush=True)
            if failure:
                failures.append(failure)
    if failures:
        sys.exit(f"sessions: FAIL, {len(failures)} of {len(selected)} failed")
    print(f"sessions: PASS, {len(selected)} sessions")


if __name__ == "__main__":
    main()
