#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_manifest.py : manifest of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"


class Failure(Exception):
    pass


def git(folder, *arguments):
    result = subprocess.run(["git", "-C", folder, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout.strip()


def checkout_state(folder):
    """HEAD of the checkout holding the folder, and its changed tracked files."""
    top = git(folder, "rev-parse", "--show-toplevel")
    if top is None:
        return None, None
    head = git(top, "rev-parse", "HEAD")
    changed = git(top, "status", "--porcelain", "--untracked-files=no")
    if head is None or changed is None:
        return None, None
    files = [line.split(maxsplit=1)[1] for line in changed.splitlines() if line.strip()]
    state = "clean" if not files else "with local changes to " + ", ".join(files)
    return head, f"{state} (checkout {top})"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def read_sources(path):
    sources = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] in sources:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            sources[fields[0]] = (fields[1], fields[2])
    if not sources:
        raise Failure(f"{path}: no views listed")
    return sources


def read_sram_arcs(path):
    """The ports listed, and the summary line."""
    ports = []
    summary = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("port "):
                ports.append(line.split()[1])
            elif line.startswith("SRAM ARCS: "):
                summary = line.strip()
    if summary is None:
        raise Failure(f"{path}: no summary line")
    return ports, summary


def notes(sram_reports, view_mode, part_used):
    lines = [
        "The lsu_top views are those that chip integration places 64 times. The",
        "lsu_top GDS holds the four lsu_part copies.",
        "",
        "The SRAM macros (fakeram_256x128, fakeregfile_128x64 and",
        "fakeregfile_64x64) have a Liberty view at the typical corner only, which",
        "is read at every corner with a 10% derate each way. Their cells in both",
        "GDS files are empty, since the kit gives them an abstract only.",
    ]
    for level, (ports, summary) in sram_reports.items():
        if ports:
            lines += [f"In the {level} slow and fast models, the arcs of these ports pass an SRAM",
                      "without a register and are estimates: " + ", ".join(ports) + "."]
        else:
            lines += [f"No port arc of the {level} models passes an SRAM without a register, so",
                      "the SRAM views enter only internal paths, which the models leave out."]
        lines.append(f"({summary})")
    lines += [
        "",
        "The lsu_part LEF and Liberty files are equal byte for byte to those",
        f"that the top was built and signed off with ({part_used}).",
        "",
        "Each Liberty model was written in its own OpenROAD session with one",
        f"corner loaded, from the constraints of the flow's mode ({view_mode}),",
        "with no driving cell on a clock port. write_timing_model takes no timing",
        "derate, so the arcs carry no OCV and the reader's derates apply to the",
        "delay arcs only. Each arc holds one delay, that of the longest path, so",
        "hold read through a model is optimistic. The supply pins are plain",
        "inputs without arcs. make views-readback lists each model's port slack",
        "against sign-off's.",
        "",
        "Sign-off's extraction has one rule set for ASAP7, so the SS, TT and FF",
        "SPEF files are alike. Each SDC is one mode as sign-off's timer held it",
        "at one corner, with its port budgets from that corner's clock arrival.",
    ]
    return lines


def signoff_verdict(signoff, level):
    path = os.path.join(signoff, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"no finished sign-off of {level}: {error}")
    return f"SIGNOFF {report['verdict']} {level} ({path}, written {stamp(path)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--build", required=True, help="the flow folder that holds the final databases")
    parser.add_argument("--commit", default="")
    parser.add_argument("--run", default="")
    parser.add_argument("--signoff", required=True, help="sign-off's folder, which read the views' SPEF and SDC")
    parser.add_argument("--view-mode", required=True)
    parser.add_argument("--part-used", required=True, help="the partition views that the top read")
    parser.add_argument("--sram-arcs", nargs=2, required=True, metavar=("PART", "TOP"))
    arguments = parser.parse_args()

    try:
        sources = read_sources(arguments.sources)

        # Every view is listed, and every listed view is there.
        present = set()
        for folder, _, files in os.walk(arguments.views):
            for name in files:
                relative = os.path.relpath(os.path.join(folder, name), arguments.views)
                if relative != MANIFEST:
                    present.add(relative)
        missing = sorted(set(sources) - present)
        unlisted = sorted(present - set(sources))
        if missing or unlisted:
            raise Failure(f"views missing: {missing[:5]}, files without a source: {unlisted[:5]}")

        # The partition views handed off must be those that the top read.
        for relative in sorted(sources):
            if relative.startswith("lsu_part/") and relative.endswith((".lef", ".lib")):
                used = os.path.join(arguments.part_used, os.path.basename(relative))
                if sha256(os.path.join(arguments.views, relative)) != sha256(used):
                    raise Failure(f"{relative} differs from {used}, which the top was built with")

        build_commit, build_state = checkout_state(arguments.build)
        if arguments.commit:
            commit = arguments.commit
            commit_note = "given as VIEWS_COMMIT"
            if build_commit and not build_commit.startswith(arguments.commit):
                commit_note += f"; the checkout holding the build is at {build_commit}"
        elif build_commit:
            commit = build_commit
            commit_note = (f"HEAD of the checkout that holds the build folder when this manifest was"
                           f" written, {build_state}; the build folder itself records no commit")
        else:
            raise Failure(f"{arguments.build} is in no git checkout: give the commit as VIEWS_COMMIT")
        run = arguments.run or "not named (VIEWS_RUN)"
        views_commit, views_state = checkout_state(os.path.dirname(os.path.abspath(__file__)))
        if views_commit is None:
            raise Failure("the checkout that runs make views has no commit")

        verdicts = [signoff_verdict(arguments.signoff, level) for level in ("lsu_part", "lsu_top")]
        sram_reports = dict(zip(("lsu_part", "lsu_top"), (read_sram_arcs(path) for path in arguments.sram_arcs)))
        databases = sorted({source for source, how in sources.values() if source.endswith(".odb")})

        rows = []
        for relative in sorted(sources):
            source, how = sources[relative]
            if not os.path.exists(source):
                raise Failure(f"the source of {relative} is gone: {source}")
            path = os.path.join(arguments.views, relative)
            written = "make views" if relative.endswith((".lef", ".lib")) else "copied"
            made_at = views_commit[:12] if written == "make views" else commit[:12]
            rows.append((relative, os.path.getsize(path), sha256(path), made_at, how, source))
    except (Failure, OSError) as error:
        print(f"VIEWS MANIFEST FAIL: {error}")
        return 1

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Ontario-LSU hand-off views",
        "",
        f"Written by         make views, {now} (scripts/views_manifest.py)",
        f"Views checkout     {views_commit}, {views_state}",
        f"Build commit       {commit}",
        f"                   ({commit_note})",
        f"Build run          {run}",
    ]
    for database in databases:
        lines.append(f"Final database     {database}, written {stamp(database)}")
    for verdict in verdicts:
        lines.append(f"Sign-off           {verdict}")
    lines += [""] + notes(sram_reports, arguments.view_mode, arguments.part_used) + ["", "Files", ""]
    lines.append("Copied files were made by the build at the build commit and run. The")
    lines.append("LEF and Liberty files were written by make views at the views checkout's")
    lines.append("commit from the final database named.")
    lines.append("")
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  {'commit':<12}  made by, from")
    for relative, size, digest, made_at, how, source in rows:
        lines.append(f"{relative:<{width}}  {size:>11}  {digest}  {made_at:<12}  {how}, {source}")

    with open(os.path.join(arguments.views, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"VIEWS MANIFEST: {len(rows)} files in {os.path.join(arguments.views, MANIFEST)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
