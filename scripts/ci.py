#!/usr/bin/env python3
"""Runs CI's make steps in lanes side by side, each lane's steps in order.

A step is TARGET or LEVEL:TARGET (LEVEL defaults to sch). A step that ends
in '&' starts beside the rest of its lane, which waits for it at its end.
Each step's output goes to a log of its own, printed whole when the step
ends, so that lanes never interleave their lines. Every step runs even after
another has failed, and the run fails if any step failed or could not start.
"""

import argparse
import os
import subprocess
import sys
import threading
import time

print_lock = threading.Lock()


def parse_step(text):
    background = text.endswith("&")
    text = text.rstrip("&")
    level, _, target = text.rpartition(":")
    return (level or "sch"), target, background


def run_step(step, number, log_dir, make_args, results):
    level, target, _ = parse_step(step)
    name = step.rstrip("&")
    log_path = os.path.join(log_dir, "%02d_%s.log" % (number, name.replace(":", "_")))
    command = ["make", "--no-print-directory", "LEVEL=" + level] + make_args + [target]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        status = None
        with open(log_path, "a") as log:
            log.write("could not start %s: %s\n" % (" ".join(command), error))
    seconds = time.time() - start
    result = "PASS" if status == 0 else "FAIL"
    with print_lock:
        print("==== %s %s (%d s, %s)" % (result, name, seconds, " ".join(command)))
        with open(log_path, errors="replace") as log:
            sys.stdout.write(log.read())
        print("==== end of %s" % name, flush=True)
        results.append((number, name, result, seconds))


def run_lane(steps, first_number, log_dir, make_args, results):
    waiting = []
    for offset, step in enumerate(steps):
        arguments = (step, first_number + offset, log_dir, make_args, results)
        if parse_step(step)[2]:
            thread = threading.Thread(target=run_step, args=arguments)
            thread.start()
            waiting.append(thread)
        else:
            run_step(*arguments)
    for thread in waiting:
        thread.join()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", action="append", required=True, help="steps of one lane, separated by spaces")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--make-args", default="", help="variables given to every make call")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    make_args = args.make_args.split()
    lanes = [lane.split() for lane in args.lane]
    if not all(lanes):
        parser.error("an empty lane")
    results = []
    threads = []
    start = time.time()
    number = 1
    for steps in lanes:
        threads.append(threading.Thread(target=run_lane, args=(steps, number, args.log_dir, make_args, results)))
        number += len(steps)
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    expected = sum(len(steps) for steps in lanes)
    print("\nCI steps in the order they started:")
    for number, name, result, seconds in sorted(results):
        print("%s %-28s %6d s" % (result, name, seconds))
    failed = sum(1 for entry in results if entry[2] != "PASS") + expected - len(results)
    print("CI time %d s" % (time.time() - start))
    print("%d passed, %d failed" % (expected - failed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
