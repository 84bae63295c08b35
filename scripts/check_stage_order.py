#!/usr/bin/env python3
"""Dry runs of the flow into an empty build folder: every file that a stage
hashes, and every build file that a sign-off configuration names, must be made
by the goal's own prerequisites before it is read.

usage: check_stage_order.py [GOAL...]

Each stage product of the goals' dry run is dry-run again as a goal of its own,
so that an input reached only through another goal's prerequisites, which make
-j can build later or not at all, fails here too.
"""
import os
import re
import subprocess
import sys
import tempfile

goals = sys.argv[1:] or ["signoff-iocu", "handoff", "scan-check"]
make = os.environ.get("MAKE", "make")

remake_line = re.compile(r"^\s*Must remake target '(.+)'\.$")
stage_line = re.compile(r"^\{ sha256sum (.+?); echo .* > (\S+)\.sum\.new$")
signoff_line = re.compile(r"\bsignoff run (signoff/\S+\.toml)\b")
toml_build_path = re.compile(r'"build/([^"]+)"')


def dry_run(build, goal):
    result = subprocess.run(
        [make, "-n", "--debug=b", "--no-print-directory", f"BUILD={build}", goal],
        capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_stage_order: make -n {goal} failed:\n{result.stderr}")
    return result.stdout.splitlines()


def check(build, goal, lines):
    """The misses of one dry run, and the stage products that it makes."""
    made = set()
    products = []
    misses = []
    for line in lines:
        match = remake_line.match(line)
        if match:
            made.add(match.group(1))
            continue

        match = stage_line.match(line)
        if match:
            inputs, product = match.group(1).split(), match.group(2)
            products.append(product)
            for path in inputs:
                if path.startswith(build + "/"):
                    made_file = path[:-len(".sum")] if path.endswith(".sum") else path
                    if made_file not in made:
                        misses.append(f"{goal}: {product} hashes {path}, "
                                      "which no prerequisite made before it")
                elif not os.path.isfile(path):
                    misses.append(f"{goal}: {product} hashes {path}, which is not in the checkout")
            continue

        match = signoff_line.search(line)
        if match:
            config = match.group(1)
            if not os.path.isfile(config):
                misses.append(f"{goal}: {config} is not in the checkout")
                continue
            with open(config) as text:
                for name in toml_build_path.findall(text.read()):
                    if f"{build}/{name}" not in made:
                        misses.append(f"{goal}: {config} names build/{name}, "
                                      "which no prerequisite made before the run")
    return misses, products


with tempfile.TemporaryDirectory() as build:
    misses = []
    stages = []
    for goal in goals:
        goal_misses, products = check(build, goal, dry_run(build, goal))
        misses += goal_misses
        stages += [product for product in products if product not in stages]

    if not stages:
        sys.exit("check_stage_order: the dry runs showed no stage, so nothing was checked")

    for product in stages:
        product_misses, _ = check(build, product, dry_run(build, product))
        misses += [miss for miss in product_misses if miss not in misses]

    for miss in misses:
        print(miss.replace(build, "build"))
    print(f"check_stage_order: {len(stages)} stages of {' '.join(goals)}, {len(misses)} misses")
    sys.exit(1 if misses else 0)
