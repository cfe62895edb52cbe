#!/usr/bin/env python3
import argparse
import json
import sys

RUNS = [
    "+test=workload +seed=1",
    "+test=merge,races +seed=2",
    "+test=one_slice +seed=3",
    "+test=stall,answer_order +seed=4",
    "+test=pages,frames +seed=5",
    "+test=resets +seed=6",
    "+test=reset_pulses +seed=7",
    "+test=random +seed=9",
    "+test=full_table,lone_hits,fill_hits +seed=10 +lone_seed=17",
    "+test=port_resets,apb_resets,low_room,second_quad +seed=12 +second_seed=22",
    "+test=hot_slice,hit_stream,answer_phase +seed=13 +stream_seed=18 +phase_seed=21",
    "+test=set_misses,busy_slice,fill_burst +seed=14 +fill_seed=16",
]

# the slice's runs, tested through the top: the steps that reach the slice's own logic
SLICE_RUNS = [
    "+test=workload +seed=1",
    "+test=merge +seed=2",
    "+test=one_slice +seed=3",
    "+test=stall +seed=4",
    "+test=pages +seed=5",
    "+test=resets +seed=6",
    "+test=reset_pulses +seed=7",
    "+test=frames +seed=8",
    "+test=random +seed=9",
    "+test=full_table,lone_hits,fill_hits +seed=10 +lone_seed=17",
    "+test=races +seed=11",
    "+test=set_misses,busy_slice,fill_burst +seed=14 +fill_seed=16",
]

# the rate-check revision sets RATE_CHECK in the random run and adds its own steps after it
ECO_ARGUMENTS = {
    "+test=random +seed=9": "+rate_check=1 +rates",
}

DESIGNS = {
    "designs/afu_top.json": (RUNS, {}),
    "designs/afu_top_eco.json": (RUNS, ECO_ARGUMENTS),
    "designs/afu_slice.json": (SLICE_RUNS, {}),
    "designs/afu_slice_eco.json": (SLICE_RUNS, ECO_ARGUMENTS),
}


def generated(path, runs, extra):
    with open(path) as file:
        design = json.load(file)
    design["bench"]["plusargs"] = [f"{run} {extra[run]}" if run in extra else run for run in runs]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the bench runs of both levels and both revisions.")
    parser.add_argument("--check", action="store_true", help="fail if a committed list differs, write nothing")
    check = parser.parse_args().check

    unknown = sorted(set(ECO_ARGUMENTS) - set(RUNS) - set(SLICE_RUNS))
    if unknown:
        print(f"bench_runs: ECO arguments for runs that are not listed: {unknown}")
        return 1

    failed = False
    for path, (runs, extra) in DESIGNS.items():
        text = generated(path, runs, extra)
        with open(path) as file:
            committed = file.read()
        if text == committed:
            continue
        if check:
            wanted = json.loads(text)["bench"]["plusargs"]
            found = json.loads(committed)["bench"]["plusargs"]
            print(f"bench_runs: {path} differs from designs/bench_runs.py")
            for run in found:
                if run not in wanted:
                    print(f"  listed, not generated: {run}")
            for run in wanted:
                if run not in found:
                    print(f"  generated, not listed: {run}")
            if wanted == found:
                print("  same runs, other text")
            failed = True
        else:
            with open(path, "w") as file:
                file.write(text)
            print(f"bench_runs: wrote {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
