#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_keys.py : content keys for flow stages and sign-off steps
# ----------------------------------------------------------------------------

import argparse
import datetime
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

PLATFORM = "asap7"
CHAIN = ["synth", "floorplan", "gp", "place", "cts", "grt", "route", "finish"]
LEVEL_ORDER = CHAIN + ["eco", "vt", "final", "views", "bumps"]
LEVEL_PRODUCTS = ("views", "bumps")
LEVELS = ["lsu_part", "lsu_top"]
THREAD_VARIABLES = re.compile(r"^(NUM_CORES|FLOW_CORES|\w+_JOBS)$")
ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)=(.*)$", re.S)
CONFIG_ASSIGNMENT = re.compile(r"^\s*(export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?|:|::|\+|!)?=")
CONFIG_EXPORT = re.compile(r"^\s*export\s+([A-Za-z_][A-Za-z0-9_ \t]*)$")
PROJECT_REFERENCE = re.compile(r"\$::env\(LSU_FLOW\)/scripts/([A-Za-z0-9_.\-]+)")
SOURCED_VARIABLE = re.compile(r"source\s+\$::env\((\w+)\)(?![\w/])")
ORFS_REFERENCE = re.compile(r"\$::env\(SCRIPTS_DIR\)[/\s\"]+([A-Za-z0-9_.\-]+\.tcl)")
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
TOOLS = {
    "openroad": ["openroad", "-version"],
    "yosys": ["yosys", "-V"],
    "klayout": ["klayout", "-v"],
    "signoff": ["signoff", "--version"],
    "iverilog": ["iverilog", "-V"],
    "verilator": ["verilator", "--version"],
}
# ORFS stage names in variables.yaml
YAML_STAGES = {"synth": ["synth"], "floorplan": ["floorplan"], "place": ["gp", "place"], "cts": ["cts"],
               "grt": ["grt"], "route": ["route"], "final": ["finish", "final"]}


class StageKeyError(Exception):
    pass


def fail(message):
    raise StageKeyError(message)


# ============================================================================
# Files and digests
# ============================================================================

_digests = {}


def file_digest(path):
    if path not in _digests:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        _digests[path] = digest.hexdigest()
    return _digests[path]


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


class Paths:
    def __init__(self, root, work):
        self.root = os.path.realpath(root)
        self.work = os.path.realpath(work)
        self.build = os.path.join(self.root, "build")
        self.flow_home = os.path.realpath(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        self.scripts = os.path.join(self.root, "flow", "scripts")
        self.step_keys = os.path.join(self.build, "signoff-keys")

    def absolute(self, path):
        return os.path.normpath(path if os.path.isabs(path) else os.path.join(self.root, path))

    def relative(self, path):
        path = os.path.normpath(path)
        if path == self.root or path.startswith(self.root + os.sep):
            return os.path.relpath(path, self.root)
        if path.startswith(self.flow_home + os.sep):
            return "$FLOW_HOME/" + os.path.relpath(path, self.flow_home)
        return path

    def level_dir(self, kind, level, variant):
        return os.path.join(self.work, kind, PLATFORM, level, variant)

    def expand(self, pattern, level, variant):
        return self.absolute(pattern.format(results=self.level_dir("results", level, variant),
                                            logs=self.level_dir("logs", level, variant),
                                            reports=self.level_dir("reports", level, variant),
                                            root=self.root))


def write_atomic(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    temporary = f"{path}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def remove_path(path):
    if os.path.isdir(path) and not os.path.islink(path):
        shutil.rmtree(path)
    elif os.path.lexists(path):
        os.remove(path)


# ============================================================================
# Tools and the installed flow
# ============================================================================

# An installed tool is often a short shell script that runs the real binary.
def tool_files(executable):
    files = [executable]
    if os.path.getsize(executable) < 4096:
        with open(executable, "rb") as handle:
            text = handle.read().decode(errors="replace")
        if text.startswith("#!"):
            body = text.split("\n", 1)[-1]
            files += sorted(set(path for path in re.findall(r"(/[\w./+-]+)", body)
                                if os.path.isfile(path) and os.access(path, os.X_OK) and path != executable))
    return files


def tool_versions(paths):
    cache_file = os.path.join(paths.work, "stage-keys-tools.json")
    try:
        cache = json.loads(read_text(cache_file))
    except (OSError, ValueError):
        cache = {}
    versions = {}
    for name, command in TOOLS.items():
        executable = shutil.which(command[0])
        if executable is None:
            versions[name] = "missing"
            continue
        programs = tool_files(os.path.realpath(executable))
        identity = " ".join(f"{path}:{os.stat(path).st_size}:{os.stat(path).st_mtime_ns}" for path in programs)
        size = " ".join(str(os.stat(path).st_size) for path in programs)
        if identity not in cache:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, text=True, errors="replace")
            lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
            cache[identity] = lines[0] if lines else f"no version, exit {result.returncode}"
        versions[name] = f"{cache[identity]} ({size} bytes)"
    write_atomic(cache_file, json.dumps(cache, indent=1, sort_keys=True))
    return versions


def flow_fingerprint(paths):
    digest = hashlib.sha256()
    files = [os.path.join(paths.flow_home, "Makefile")]
    files += glob.glob(os.path.join(paths.flow_home, "scripts", "**", "*"), recursive=True)
    files += glob.glob(os.path.join(paths.flow_home, "util", "*.py"))
    files += glob.glob(os.path.join(paths.flow_home, "util", "*.mk"))
    for path in sorted(files):
        if os.path.isfile(path):
            digest.update(f"{paths.relative(path)} {file_digest(path)}\n".encode())
    return digest.hexdigest()


# The kit's 131 MB are identified by name, size and date, not read.
def kit_fingerprint(paths):
    digest = hashlib.sha256()
    platform = os.path.join(paths.flow_home, "platforms", PLATFORM)
    for path in sorted(glob.glob(os.path.join(platform, "**", "*"), recursive=True)):
        if os.path.isfile(path):
            status = os.stat(path)
            digest.update(f"{paths.relative(path)} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


# ============================================================================
# Make variables
# ============================================================================

def split_escaped(text):
    words = re.split(r"(?<!\\)\s+", text.strip())
    return [word.replace("\\ ", " ") for word in words if word]


# Variables given on an outer make's command line reach ORFS through MAKEFLAGS.
def inherited_overrides():
    flags = os.environ.get("MAKEFLAGS", "")
    if " -- " in f" {flags} ":
        flags = f" {flags} ".split(" -- ", 1)[1]
    else:
        return {}
    overrides = {}
    for word in split_escaped(flags):
        match = ASSIGNMENT.match(word)
        if match:
            overrides[match.group(1)] = match.group(2)
    return overrides


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def parse_command(command):
    try:
        tokens = shlex.split(command.replace("\\\n", " "))
    except ValueError as error:
        fail(f"cannot read the command '{command}': {error}")
    assignments = {}
    words = []
    skip = False
    for index, token in enumerate(tokens):
        if skip:
            skip = False
            continue
        match = ASSIGNMENT.match(token)
        if match:
            assignments[match.group(1)] = match.group(2)
        elif token in ("-C", "-f", "--file", "--directory"):
            skip = True
        elif token.startswith("-"):
            continue
        elif index == 0:
            words.append(os.path.basename(token))
        else:
            words.append(token)
    return words, assignments


def config_names(config):
    names = []
    exported = set()
    for line in read_text(config).splitlines():
        match = CONFIG_ASSIGNMENT.match(line)
        if match:
            if match.group(2) not in names:
                names.append(match.group(2))
            if match.group(1) and match.group(1).strip() == "export":
                exported.add(match.group(2))
            continue
        match = CONFIG_EXPORT.match(line)
        if match:
            exported.update(match.group(1).split())
    return names, exported


def config_values(paths, level, assignments):
    config = os.path.join(paths.root, "flow", level, "config.mk")
    names, exported = config_names(config)
    rule = "stage-keys-values: ; @: $(foreach name,$(STAGE_KEYS_NAMES),$(info $(name)=$($(name))))"
    command = ["make", "-s", "--no-print-directory", "-f", config, "--eval", rule, "stage-keys-values",
               "STAGE_KEYS_NAMES=" + " ".join(names),
               "PLATFORM_DIR=" + os.path.join(paths.flow_home, "platforms", PLATFORM),
               "WORK_HOME=" + paths.work]
    command += [f"{name}={value}" for name, value in assignments.items() if name != "DESIGN_CONFIG"]
    environment = dict(os.environ)
    environment["MAKEFLAGS"] = " ".join(f"{name}={value}".replace(" ", "\\ ")
                                        for name, value in inherited_overrides().items())
    environment["MAKEFLAGS"] = ("-- " + environment["MAKEFLAGS"]) if environment["MAKEFLAGS"] else ""
    result = subprocess.run(command, cwd=paths.root, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                            stdin=subprocess.DEVNULL, text=True, env=environment)
    if result.returncode != 0:
        fail(f"make could not read {paths.relative(config)}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"make gave no value for {', '.join(missing)} of {paths.relative(config)}")
    return values, exported


# ============================================================================
# Stage table and attribution
# ============================================================================

class Table:
    def __init__(self, paths):
        self.paths = paths
        self.file = os.path.join(paths.root, "flow", "stages.toml")
        with open(self.file, "rb") as handle:
            data = tomllib.load(handle)
        self.stages = data.get("stage", {})
        self.steps = data.get("step", {})
        scripts = data.get("scripts", {})
        self.unattributed = scripts.get("none", [])
        self.scripts = {level: scripts.get(level, {}) for level in LEVELS}
        self.step_scripts = scripts.get("signoff", {})
        self._orfs_words = {}
        self._yaml = None

    def stage(self, name):
        if name not in self.stages:
            fail(f"no stage '{name}' in {self.paths.relative(self.file)}")
        return self.stages[name]

    def stage_scripts(self, level, name):
        return self.scripts[level].get(name, [])

    # identifiers in an ORFS script and every ORFS script it sources
    def orfs_words(self, entry, seen=None):
        seen = set() if seen is None else seen
        path = os.path.join(self.paths.flow_home, "scripts", entry)
        if entry in seen or not os.path.isfile(path):
            return set()
        seen.add(entry)
        text = read_text(path)
        words = set(WORD.findall(text))
        for name in ORFS_REFERENCE.findall(text):
            words |= self.orfs_words(name, seen)
        return words

    def yaml_stages(self):
        if self._yaml is None:
            self._yaml = {}
            name = None
            in_stages = False
            for line in read_text(os.path.join(self.paths.flow_home, "scripts", "variables.yaml")).splitlines():
                match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*):\s*$", line)
                if match:
                    name, in_stages = match.group(1), False
                    continue
                if re.match(r"^  stages:\s*$", line):
                    in_stages = True
                    continue
                if in_stages and re.match(r"^\s+- ", line):
                    self._yaml.setdefault(name, []).append(line.split("-", 1)[1].strip())
                elif not line.startswith("    "):
                    in_stages = False
        return self._yaml

    def stage_words(self, level, name):
        words = set()
        entries = list(self.stages.get(name, {}).get("orfs", []))
        for script in self.stage_scripts(level, name):
            path = os.path.join(self.paths.scripts, script)
            if os.path.isfile(path):
                text = read_text(path)
                words |= set(WORD.findall(text))
                entries += ORFS_REFERENCE.findall(text)
        for entry in entries:
            if entry not in self._orfs_words:
                self._orfs_words[entry] = self.orfs_words(entry)
            words |= self._orfs_words[entry]
        return words

    # the stages of a level that read each of its settings
    def readers(self, level, names, exported):
        make_files = [os.path.join(self.paths.flow_home, "scripts", "variables.mk"),
                      os.path.join(self.paths.flow_home, "platforms", PLATFORM, "config.mk")]
        make_words = set()
        for path in make_files:
            make_words |= set(WORD.findall(read_text(path)))
        stage_words = {stage: self.stage_words(level, stage) for stage in self.stages}
        yaml = self.yaml_stages()
        readers = {}
        for name in names:
            found = {stage for stage, words in stage_words.items() if name in words}
            for yaml_stage in yaml.get(name, []):
                found.update(YAML_STAGES.get(yaml_stage, ["synth"]))
            if name in make_words:
                found.add("synth")
            if not found and name in exported:
                found.add("synth")
            readers[name] = found
        return readers

    def listed_scripts(self):
        listed = {}
        for level in LEVELS:
            for stage, scripts in self.scripts[level].items():
                if stage not in self.stages:
                    fail(f"{self.paths.relative(self.file)} lists scripts for an unknown stage {level} {stage}")
                for script in scripts:
                    listed.setdefault(script, []).append(f"{level} {stage}")
        for step, scripts in self.step_scripts.items():
            if step not in self.steps:
                fail(f"{self.paths.relative(self.file)} lists scripts for an unknown sign-off step {step}")
            for script in scripts:
                listed.setdefault(script, []).append(f"sign-off step {step}")
        return listed


def script_words(paths, value):
    return [word for word in value.split() if "/" in word]


def under_scripts(paths, path):
    return path.startswith(paths.scripts + os.sep)


def check_attribution(table, paths, settings_of):
    problems = []
    listed = table.listed_scripts()

    # every file is attributed
    present = sorted(os.path.relpath(path, paths.scripts)
                     for path in glob.glob(os.path.join(paths.scripts, "**", "*"), recursive=True)
                     if os.path.isfile(path) and "__pycache__" not in path)
    for name in present:
        if name not in listed and name not in table.unattributed:
            problems.append(f"flow/scripts/{name} is attributed to no stage and not listed as none")
        if name in listed and name in table.unattributed:
            problems.append(f"flow/scripts/{name} is listed as none and for {', '.join(listed[name])}")

    for level in LEVELS:
        values, exported = settings_of(level)

        # files that a stage's scripts source
        for stage, scripts in table.scripts[level].items():
            for script in scripts:
                path = os.path.join(paths.scripts, script)
                if not os.path.isfile(path):
                    continue
                text = read_text(path)
                named = [os.path.join(paths.scripts, name) for name in PROJECT_REFERENCE.findall(text)]
                for variable in SOURCED_VARIABLE.findall(text):
                    named += [paths.absolute(word) for word in script_words(paths, values.get(variable, ""))]
                for target in named:
                    if not under_scripts(paths, target):
                        problems.append(f"{level} {stage}: flow/scripts/{script} sources {paths.relative(target)}, "
                                        f"which is outside flow/scripts")
                    elif not os.path.isfile(target):
                        problems.append(f"{level} {stage}: flow/scripts/{script} names {paths.relative(target)}, "
                                        f"which does not exist")
                    elif os.path.relpath(target, paths.scripts) not in scripts:
                        problems.append(f"{level} {stage}: flow/scripts/{script} sources "
                                        f"{paths.relative(target)}, which is not attributed to {level} {stage}")

        # files that the config's hooks name
        readers = table.readers(level, list(values), exported)
        for name, value in values.items():
            for word in script_words(paths, value):
                target = paths.absolute(word)
                if under_scripts(paths, target):
                    if not os.path.isfile(target):
                        problems.append(f"{level}: {name} names {paths.relative(target)}, which does not exist")
                        continue
                    script = os.path.relpath(target, paths.scripts)
                    stages = sorted(stage for stage in readers[name] if script in table.stage_scripts(level, stage))
                    if not stages:
                        problems.append(f"{level}: {name} names {paths.relative(target)}, which no stage that "
                                        f"reads {name} ({', '.join(sorted(readers[name])) or 'none'}) lists")
                elif name.endswith("_TCL") and not target.startswith(paths.flow_home + os.sep):
                    problems.append(f"{level}: hook {name} names {paths.relative(target)}, "
                                    f"which is outside flow/scripts")
    if problems:
        fail("the hook scripts are not attributed as flow/stages.toml says:\n  " + "\n  ".join(problems))


# ============================================================================
# Stored keys
# ============================================================================

def stage_id(level, variant, stage):
    return f"{level}/{variant}/{stage}"


def key_file(paths, identity):
    parts = identity.split("/")
    if parts[0] == "signoff":
        return os.path.join(paths.step_keys, parts[1] + ".key")
    return os.path.join(paths.level_dir("results", parts[0], parts[1]), f"stage-{parts[2]}.key")


def read_manifest(path):
    try:
        return json.loads(read_text(path))
    except (OSError, ValueError):
        return None


def stored_manifests(paths):
    files = glob.glob(os.path.join(paths.work, "results", PLATFORM, "*", "*", "stage-*.key"))
    files += glob.glob(os.path.join(paths.step_keys, "*.key"))
    manifests = {}
    for path in files:
        manifest = read_manifest(path)
        if manifest and "stage" in manifest:
            manifests[manifest["stage"]] = manifest
    return manifests


def output_owners(paths, manifests):
    owners = {}
    for identity, manifest in manifests.items():
        for output in manifest.get("outputs", []):
            owners[os.path.realpath(paths.absolute(output))] = (identity, manifest["key"])
    return owners


def stored_key(paths, identity):
    manifest = read_manifest(key_file(paths, identity))
    return manifest["key"] if manifest else "missing"


def describe_change(old, new):
    if old is None:
        return "no stored key"
    changed = []
    for label in sorted(set(old) | set(new)):
        if old.get(label) != new.get(label):
            changed.append(label)
    if not changed:
        return "outputs missing"
    shown = ", ".join(changed[:8])
    return f"changed: {shown}" + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")


# ============================================================================
# Removal of a stage and everything built on it
# ============================================================================

def planned_outputs(table, paths, identity):
    level, variant, stage = identity.split("/")
    spec = table.stage(stage)
    outputs = [pattern for pattern in spec.get("outputs", []) if not pattern.startswith("{root}")]
    return ([paths.expand(pattern, level, variant) for pattern in outputs],
            [paths.expand(pattern, level, variant) for pattern in spec.get("extras", [])])


def chain_successors(table, identity):
    level, variant, stage = identity.split("/")
    return [stage_id(level, variant, name) for name, spec in table.stages.items() if stage in spec.get("after", [])]


# Another variant's stages count only through their stored upstream: the
# eco variant's final stage ranks after vt but is what vt reads.
def later_stages(manifests, identity):
    level, variant, stage = identity.split("/")
    rank = LEVEL_ORDER.index(stage)
    return sorted(other for other in manifests
                  if other.startswith(level + "/") and LEVEL_ORDER.index(other.split("/")[2]) > rank
                  and (other.split("/")[1] == variant or other.split("/")[2] in LEVEL_PRODUCTS))


# A stage and every stage or step built on it: the flow stages after it in
# its variant, its variant's keyed stages in later places of the flow and
# the level's views and bumps, and whatever lists one of these as upstream
# in its stored key.
def built_on(table, manifests, identity):
    users = {}
    for other, manifest in manifests.items():
        for upstream in manifest.get("upstream", []):
            users.setdefault(upstream, set()).add(other)
    pending = [identity]
    found = []
    while pending:
        current = pending.pop()
        if current in found:
            continue
        found.append(current)
        pending += sorted(users.get(current, ()))
        if not current.startswith("signoff/"):
            pending += chain_successors(table, current) + later_stages(manifests, current)
    return found


def remove_with_dependents(table, paths, identity):
    manifests = stored_manifests(paths)
    removed = built_on(table, manifests, identity)
    for current in removed:
        manifest = manifests.get(current)
        if current.startswith("signoff/"):
            outputs = [paths.absolute(path) for path in manifest.get("outputs", [])] if manifest else []
            extras = []
        else:
            outputs, extras = planned_outputs(table, paths, current)
        for path in outputs:
            remove_path(path)
        for pattern in extras:
            for path in glob.glob(pattern):
                remove_path(path)
        remove_path(key_file(paths, current))
        if current != identity and (manifest or any(os.path.exists(path) for path in outputs)):
            print(f"stage_keys: {current} removed, since it was built on {identity}")


# ============================================================================
# Running a stage or a step
# ============================================================================

def log_time(log, identity, start, end, outcome):
    if not log:
        return
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    new = not os.path.exists(log)
    stamp = lambda moment: datetime.datetime.fromtimestamp(moment, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
    line = f"{stamp(start)}\t{stamp(end)}\t{end - start:.0f}\t{identity}\t{outcome}\n"
    with open(log, "a") as handle:
        if new:
            handle.write("start (UTC)\tend (UTC)\tseconds\tstage\toutcome\n")
        handle.write(line)


def run_commands(commands, capture=None):
    for command in commands:
        print(f"stage_keys: {command}", flush=True)
        if capture is None:
            result = subprocess.run(["bash", "-c", command], close_fds=False)
            status = result.returncode
        else:
            process = subprocess.Popen(["bash", "-c", command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       close_fds=False)
            for line in iter(process.stdout.readline, b""):
                sys.stdout.buffer.write(line)
                sys.stdout.flush()
                capture.write(line)
            status = process.wait()
        if status != 0:
            return status
    return 0


class Keyer:
    def __init__(self, paths, table, identity, commands):
        self.paths = paths
        self.table = table
        self.identity = identity
        self.commands = commands
        self.owners = output_owners(paths, stored_manifests(paths))
        self.own_outputs = set()
        self.own_dirs = []
        self.upstream = set()

    def value(self, text):
        words = []
        for word in text.split():
            if "/" not in word:
                words.append(word)
                continue
            path = self.paths.absolute(word)
            name = self.paths.relative(path)
            # Outputs and owners are held by their real paths, and a word may
            # reach them through a link such as build/.
            real = os.path.realpath(path)
            # scripts are keyed by the stages that list them, so their paths stand alone here
            if real in self.own_outputs or path in self.own_outputs or under_scripts(self.paths, path):
                words.append(name)
            elif real in self.owners:
                owner, key = self.owners[real]
                self.upstream.add(owner)
                words.append(f"{name}@{owner}:{key}")
            elif any(real.startswith(folder + os.sep) for folder in self.own_dirs):
                # a file that an earlier command of the stage writes in the
                # stage's own results folder, such as an extraction that the
                # stage makes for itself, is keyed by its name: its content
                # follows from the stage's inputs
                words.append(name)
            elif os.path.isfile(path):
                words.append(f"{name}@{file_digest(path)}")
            else:
                words.append(name)
        return " ".join(words)

    def command_inputs(self, inputs):
        named = []
        for index, command in enumerate(self.commands, 1):
            words, assignments = parse_command(command)
            parts = [self.value(word) for word in words]
            for name, value in sorted(assignments.items()):
                if name == "DESIGN_CONFIG":
                    parts.append(f"{name}={self.paths.relative(self.paths.absolute(value))}")
                elif not THREAD_VARIABLES.match(name):
                    parts.append(f"{name}={self.value(value)}")
                    named += [self.paths.absolute(word) for word in value.split() if "/" in word]
            inputs[f"command {index}"] = " ".join(parts)
        for name, value in sorted(inherited_overrides().items()):
            if not THREAD_VARIABLES.match(name):
                inputs[f"override {name}"] = self.value(value)
        return named

    def common_inputs(self, inputs):
        for name, version in tool_versions(self.paths).items():
            inputs[f"tool {name}"] = version
        inputs["flow"] = flow_fingerprint(self.paths)
        inputs["kit"] = kit_fingerprint(self.paths)


def key_of(inputs):
    return text_digest(json.dumps(inputs, sort_keys=True))


def reuse_or_run(paths, table, identity, inputs, upstream, outputs, touch, commands, log, capture_path=None):
    key = key_of(inputs)
    path = key_file(paths, identity)
    stored = read_manifest(path)
    present = all(os.path.exists(output) for output in outputs)
    start = time.time()

    if stored and stored.get("key") == key and present:
        if dry_run():
            print(f"stage_keys: {identity} would be reused (key {key[:12]})")
            return 0, "not run"
        for output in touch:
            os.utime(output, None)
        print(f"stage_keys: {identity} reused (key {key[:12]})")
        if capture_path and os.path.isfile(capture_path):
            tail = read_text(capture_path).splitlines()[-3:]
            for line in tail:
                print(f"stage_keys:   {line}")
        log_time(log, identity, start, time.time(), "reused")
        return 0, f"reused, key {key[:12]}"

    reason = describe_change(stored.get("inputs") if stored else None, inputs)
    if dry_run():
        print(f"stage_keys: {identity} would run ({reason})")
        return 0, "not run"
    print(f"stage_keys: {identity} runs ({reason})", flush=True)
    remove_with_dependents(table, paths, identity)

    if capture_path:
        os.makedirs(os.path.dirname(capture_path), exist_ok=True)
        with open(capture_path, "wb") as capture:
            status = run_commands(commands, capture)
    else:
        status = run_commands(commands)
    end = time.time()
    if status != 0:
        log_time(log, identity, start, end, "failed")
        print(f"stage_keys: {identity} failed (exit {status}); no key is stored")
        return status, "failed"
    missing = [paths.relative(output) for output in outputs if not os.path.exists(output)]
    if missing:
        log_time(log, identity, start, end, "failed")
        print(f"stage_keys: {identity} ended without {', '.join(missing)}; no key is stored")
        return 1, "failed"

    manifest = {"stage": identity, "key": key, "inputs": inputs, "upstream": sorted(upstream),
                "outputs": [paths.relative(output) for output in outputs],
                "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")}
    write_atomic(path, json.dumps(manifest, indent=1, sort_keys=True) + "\n")
    log_time(log, identity, start, end, "ran")
    print(f"stage_keys: {identity} done, key {key[:12]} stored")
    return 0, "ran"


def flow_stage(args, paths, table):
    spec = table.stage(args.stage)
    if args.level not in LEVELS:
        fail(f"unknown level {args.level}")
    _, first_assignments = parse_command(args.run[0])
    variant = first_assignments.get("FLOW_VARIANT", "base")
    identity = stage_id(args.level, variant, args.stage)

    settings = {}

    def settings_of(level):
        if level not in settings:
            settings[level] = config_values(paths, level, first_assignments if level == args.level else {})
        return settings[level]

    check_attribution(table, paths, settings_of)
    keyer = Keyer(paths, table, identity, args.run)
    outputs = [paths.expand(pattern, args.level, variant) for pattern in spec.get("outputs", [])]
    keyer.own_outputs = set(outputs)
    keyer.own_dirs = [os.path.realpath(paths.level_dir("results", args.level, variant))]

    inputs = {"stage": f"{args.level}/{args.stage}"}
    after = [name for name in spec.get("after", [])
             if os.path.exists(key_file(paths, stage_id(args.level, variant, name)))]
    if spec.get("after") and not after:
        fail(f"{identity} follows {' or '.join(spec['after'])} of flow variant {variant}, "
             f"which has no stored key: build it first")
    for name in after:
        upstream = stage_id(args.level, variant, name)
        keyer.upstream.add(upstream)
        inputs[f"after {upstream}"] = stored_key(paths, upstream)

    named = keyer.command_inputs(inputs)
    scripts = table.stage_scripts(args.level, args.stage)
    for path in named:
        if under_scripts(paths, path) and os.path.relpath(path, paths.scripts) not in scripts:
            fail(f"{identity} runs {paths.relative(path)}, which flow/stages.toml does not attribute to "
                 f"{args.level} {args.stage}")
    for script in scripts:
        path = os.path.join(paths.scripts, script)
        inputs[f"script flow/scripts/{script}"] = file_digest(path) if os.path.isfile(path) else "absent"

    values, exported = settings_of(args.level)
    readers = table.readers(args.level, list(values), exported)
    for name, value in values.items():
        if args.stage in readers[name]:
            inputs[f"setting {name}"] = keyer.value(value)
    keyer.common_inputs(inputs)

    status, outcome = reuse_or_run(paths, table, identity, inputs, keyer.upstream, outputs, outputs, args.run,
                                   args.log)
    return status


def repository_files(paths):
    result = subprocess.run(["git", "-C", paths.root, "ls-files", "-z", "-c", "-o", "--exclude-standard"],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, stdin=subprocess.DEVNULL)
    if result.returncode != 0:
        fail(f"git could not list the repository: {result.stderr.decode(errors='replace').strip()}")
    names = sorted(set(name for name in result.stdout.decode().split("\0") if name))
    return [name for name in names
            if not name.startswith(("doc/", "runs/")) and name != "README.md"
            and os.path.isfile(os.path.join(paths.root, name))]


def signoff_step(args, paths, table):
    if args.step not in table.steps:
        fail(f"sign-off step {args.step} is not in flow/stages.toml")
    spec = table.steps[args.step]
    identity = f"signoff/{args.step}"
    keyer = Keyer(paths, table, identity, args.run)
    outputs = [paths.absolute(path) for path in spec.get("outputs", [])]
    capture = os.path.join(paths.step_keys, args.step + ".log")
    keyer.own_outputs = set(outputs) | {capture}

    inputs = {"step": args.step}
    after = list(args.after) if spec.get("flow", True) else []
    after += [f"signoff/{step}" for step in spec.get("after", [])]
    for upstream in after:
        keyer.upstream.add(upstream)
        inputs[f"after {upstream}"] = stored_key(paths, upstream)
    keyer.command_inputs(inputs)
    for name in repository_files(paths):
        if paths.absolute(name) not in keyer.own_outputs:
            inputs[f"file {name}"] = file_digest(os.path.join(paths.root, name))
    lock = subprocess.run(["signoff", "lock"], cwd=paths.root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          stdin=subprocess.DEVNULL, text=True, errors="replace")
    inputs["signoff lock"] = f"exit {lock.returncode}: {lock.stdout.strip()}"
    keyer.common_inputs(inputs)

    status, outcome = reuse_or_run(paths, table, identity, inputs, keyer.upstream, outputs + [capture], [],
                                   args.run, args.log, capture)
    return status, outcome


# ============================================================================
# Other commands
# ============================================================================

def check(args, paths, table):
    def settings_of(level):
        return config_values(paths, level, {})

    check_attribution(table, paths, settings_of)
    for level in LEVELS:
        values, exported = settings_of(level)
        readers = table.readers(level, list(values), exported)
        print(f"{level}")
        for stage in table.stages:
            scripts = table.stage_scripts(level, stage)
            names = sorted(name for name in values if stage in readers[name])
            if scripts or names:
                print(f"  {stage:10} scripts  {' '.join(scripts) or '-'}")
                print(f"  {'':10} settings {' '.join(names) or '-'}")
    print("stage_keys: every hook script is attributed")
    return 0


def forget(args, paths, table):
    for current in sorted(built_on(table, stored_manifests(paths), args.stage)):
        if os.path.exists(key_file(paths, current)):
            remove_path(key_file(paths, current))
            print(f"stage_keys: key of {current} dropped")
    return 0


def times(args, paths, table):
    if not os.path.isfile(args.file):
        fail(f"no stage times in {args.file}")
    rows = [line.split("\t") for line in read_text(args.file).splitlines()[1:] if line.strip()]
    if not rows:
        fail(f"no stage times in {args.file}")
    width = max(len(row[3]) for row in rows)
    print(f"{'stage':{width}}  {'start (UTC)':19}  {'end (UTC)':19}  {'time':>8}  outcome")
    for start, end, seconds, identity, outcome in rows:
        seconds = int(float(seconds))
        print(f"{identity:{width}}  {start:19}  {end:19}  {seconds // 3600:2d}:{seconds // 60 % 60:02d}:"
              f"{seconds % 60:02d}  {outcome}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reuse or run a flow stage or sign-off step by the content of its inputs")
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--log", default=os.environ.get("STAGE_LOG"))
    commands = parser.add_subparsers(dest="command", required=True)

    stage = commands.add_parser("stage", help="a flow stage of one level")
    stage.add_argument("level")
    stage.add_argument("stage")
    stage.add_argument("--run", action="append", required=True)

    step = commands.add_parser("step", help="a step of make signoff's lanes")
    step.add_argument("step")
    step.add_argument("--after", action="append", default=[])
    step.add_argument("--run", action="append", required=True)

    commands.add_parser("check", help="the attribution of the hook scripts alone")

    drop = commands.add_parser("forget", help="drop the keys of a stage and of all built on it")
    drop.add_argument("stage")

    table_of_times = commands.add_parser("times", help="a table of the stage times of one run")
    table_of_times.add_argument("file")

    args = parser.parse_args()
    paths = Paths(args.root, args.work)
    if args.log is None and args.command in ("stage", "step"):
        args.log = os.path.join(paths.work, "stage-times.tsv")
    if args.command == "step":
        status, outcome = 1, "FAILED"
        try:
            status, outcome = signoff_step(args, paths, Table(paths))
        except StageKeyError as error:
            print(f"stage_keys: FAILED: {error}", file=sys.stderr)
        finally:
            verdict = "passed" if status == 0 and outcome == "ran" else \
                      f"passed ({outcome})" if status == 0 else "FAILED"
            print(f"signoff step {args.step}: {verdict}", flush=True)
        return status
    try:
        action = {"stage": flow_stage, "check": check, "forget": forget, "times": times}[args.command]
        return action(args, paths, Table(paths))
    except StageKeyError as error:
        print(f"stage_keys: FAILED: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
