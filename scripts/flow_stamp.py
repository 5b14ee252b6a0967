#!/usr/bin/env python3
"""Content stamps of the layout flow's stages.

A fresh checkout gives every source file a new date, so make would run the whole
flow again (5 h 25 min for the base layout) although the build cache under build/
still holds results made from the same sources. A stamp is a SHA-256 digest of
the content of every committed file that a stage reads, of the settings that the
make files pass to it, and of the tools' versions. It is written beside the
stage's results when the stage has run, and compared before it runs again:

  flow_stamp.py digest STAGE [SETTING ...]      print the digest
  flow_stamp.py record DIR DIGEST [FILE ...]    write DIR/.flow_stamp, if every FILE
                                                is in DIR and not empty
  flow_stamp.py restore DIR DIGEST [DIR ...]    if DIR/.flow_stamp equals DIGEST,
                                                give the files in DIR and the other
                                                folders today's date, oldest first,
                                                so that make takes them as current;
                                                else remove the stale stamp
  flow_stamp.py match DIR DIGEST [FILE ...]     exit 0 if the stamp equals DIGEST and
                                                every FILE is in DIR and not empty

A stage is redone when any content in its set changes, whatever the dates say.
Files are listed with 'git ls-files', so a checkout without git has no digest and
every stage runs. The sets are coarse: a change anywhere in a set redoes the
whole stage.
"""
import hashlib
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# What each stage reads, as path prefixes in the repository. 'base' is the
# implementation flow from synthesis to the routed and finished block; 'eco' is the
# scripted ECO on it, whose digest also holds the base digest. Of the scripts of
# release 1.1's ECO (refresh_), the ECO's clock buffers read the scratch route,
# the splice and the route checks.
SETS = {
    "base": {
        "include": ["rtl/", "constraints/", "design.json", "flow/config.mk", "flow/backend.mk",
                    "flow/pins/", "flow/scripts/", "views/pll/"],
        "exclude": ["flow/scripts/eco_", "flow/scripts/refresh_", "flow/scripts/views_",
                    "flow/scripts/placement_image.py"],
    },
    "eco": {
        "include": ["flow/scripts/eco_", "flow/scripts/refresh_route.tcl", "flow/scripts/refresh_splice.tcl",
                    "flow/scripts/refresh_wires.tcl", "flow/scripts/refresh_check.tcl",
                    "flow/scripts/refresh_dump.tcl", "flow/scripts/refresh_compare.py"],
        "exclude": [],
    },
}

# The flow reads no part of design.json. Its bench runs are left out of the digest,
# so that a new bench run does not rebuild the layouts.
UNREAD_KEYS = {"design.json": ["bench"]}
TOOLS = [["openroad", "-version"], ["yosys", "-V"]]
STAMP = ".flow_stamp"


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                         capture_output=True).stdout.decode()
    return sorted(name for name in out.split("\0") if name)


def tool_versions():
    lines = []
    for command in TOOLS:
        result = subprocess.run(command, capture_output=True, text=True, check=True)
        lines.append(" ".join(command) + ": " + (result.stdout + result.stderr).strip())
    return lines


def digest(stage, settings):
    if stage not in SETS:
        raise SystemExit("flow_stamp: no stage named %s" % stage)
    chosen = SETS[stage]
    sha = hashlib.sha256()
    files = [name for name in tracked_files()
             if any(name.startswith(p) for p in chosen["include"])
             and not any(name.startswith(p) for p in chosen["exclude"])]
    if not files:
        raise SystemExit("flow_stamp: stage %s reads no committed file" % stage)
    for name in files:
        with open(os.path.join(ROOT, name), "rb") as handle:
            content = handle.read()
        if name in UNREAD_KEYS:
            data = json.loads(content)
            for key in UNREAD_KEYS[name]:
                data.pop(key, None)
            content = json.dumps(data, sort_keys=True).encode()
        sha.update(b"file\0" + name.encode() + b"\0" + hashlib.sha256(content).hexdigest().encode() + b"\n")
    for setting in settings:
        sha.update(b"setting\0" + setting.encode() + b"\n")
    for line in tool_versions():
        sha.update(b"tool\0" + line.encode() + b"\n")
    return sha.hexdigest()


def read_stamp(folder):
    path = os.path.join(folder, STAMP)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def missing_files(folder, names):
    """The named result files that are absent or empty in folder."""
    return [name for name in names
            if not os.path.isfile(os.path.join(folder, name))
            or os.path.getsize(os.path.join(folder, name)) == 0]


def restore(folder, value, others):
    stamp = read_stamp(folder)
    if stamp != value:
        if stamp is not None:
            os.remove(os.path.join(folder, STAMP))
            print("flow_stamp: %s: stamp differs, the stage runs again" % folder)
        else:
            print("flow_stamp: %s: no stamp, the stage runs as make decides" % folder)
        return
    files = []
    for base in [folder] + others:
        if not os.path.isdir(base):
            continue
        for dirpath, _, names in os.walk(base):
            for name in names:
                path = os.path.join(dirpath, name)
                if os.path.isfile(path) and not os.path.islink(path):
                    files.append((os.stat(path).st_mtime_ns, path))
    files.sort()
    # Keep their order, one millisecond apart, ending now.
    now = time.time_ns()
    step = 1000000
    for index, (_, path) in enumerate(files):
        stamp_time = now - (len(files) - index) * step
        os.utime(path, ns=(stamp_time, stamp_time))
    print("flow_stamp: %s: stamp matches, %d files taken as current" % (folder, len(files)))


def main(argv):
    if len(argv) < 2:
        raise SystemExit(__doc__)
    command = argv[1]
    if command == "digest" and len(argv) >= 3:
        print(digest(argv[2], argv[3:]))
    elif command == "record" and len(argv) >= 4:
        if not os.path.isdir(argv[2]):
            raise SystemExit("flow_stamp: no folder %s" % argv[2])
        missing = missing_files(argv[2], argv[4:])
        if missing:
            raise SystemExit("flow_stamp: %s: no stamp written, missing or empty: %s"
                             % (argv[2], " ".join(missing)))
        with open(os.path.join(argv[2], STAMP), "w") as handle:
            handle.write(argv[3] + "\n")
        print("flow_stamp: %s: stamp written" % argv[2])
    elif command == "restore" and len(argv) >= 4:
        restore(argv[2], argv[3], argv[4:])
    elif command == "match" and len(argv) >= 4:
        if read_stamp(argv[2]) != argv[3]:
            return 1
        # A stamp vouches for the results only while they are all there.
        missing = missing_files(argv[2], argv[4:])
        if missing:
            print("flow_stamp: %s: stamp matches, but missing or empty: %s"
                  % (argv[2], " ".join(missing)))
            return 1
        return 0
    else:
        raise SystemExit(__doc__)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
