#!/usr/bin/env python3
import argparse
import hashlib
import mmap
import os
import shutil
import struct
import subprocess
import sys

MANIFEST = "MANIFEST"


def commit_of(root):
    def git(*arguments):
        return subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)

    head = git("rev-parse", "--short", "HEAD")
    if head.returncode != 0:
        raise RuntimeError("no commit for %s: %s" % (root, head.stderr.strip()))
    changed = git("diff", "--quiet", "HEAD", "--")
    if changed.returncode not in (0, 1):
        raise RuntimeError("cannot compare %s with its commit: %s" % (root, changed.stderr.strip()))
    return head.stdout.strip() + ("-dirty" if changed.returncode == 1 else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


# GDS
# A record is a big-endian length, a type and a data type. Only the names of
# structures and of the structures they place are read.
STRNAME = 0x06
SNAME = 0x12
ENDSTR = 0x07
ENDLIB = 0x04
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D}


def gds_structures(path):
    """Elements of each structure and the structures that each one places."""
    elements = {}
    placed = {}
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        current = None
        end = len(data)
        while position + 4 <= end:
            length, kind = struct.unpack_from(">HB", data, position)
            if length < 4:
                raise RuntimeError("%s: bad record at byte %d" % (path, position))
            if kind == STRNAME:
                current = data[position + 4:position + length].rstrip(b"\0").decode()
                elements[current] = 0
                placed[current] = {}
            elif kind in ELEMENTS and current is not None:
                elements[current] += 1
            elif kind == SNAME and current is not None:
                name = data[position + 4:position + length].rstrip(b"\0").decode()
                placed[current][name] = placed[current].get(name, 0) + 1
            elif kind == ENDSTR:
                current = None
            elif kind == ENDLIB:
                break
            position += length
    return elements, placed


def check_merged(path, macro, copies):
    elements, placed = gds_structures(path)
    if elements.get(macro, 0) == 0:
        return "%s holds no layout of %s" % (path, macro)
    users = {name: count[macro] for name, count in placed.items() if macro in count}
    total = sum(users.values())
    if total != copies:
        return "%s places %s %d times, not %d" % (path, macro, total, copies)
    return None


# VIEWS
def parse_views(entries):
    views = []
    for entry in entries:
        fields = entry.split(":")
        if len(fields) != 4 or not all(fields):
            raise RuntimeError("view %s is not LEVEL:KIND:SOURCE:NAME" % entry)
        level, kind, source, name = fields
        views.append({"level": level, "kind": kind, "source": source, "name": name})
    names = [view["name"] for view in views]
    if len(set(names)) != len(names):
        raise RuntimeError("two views share a name")
    return views


def collect(arguments):
    views = parse_views(arguments.views)
    missing = [view for view in views
               if not os.path.isfile(view["source"]) or os.path.getsize(view["source"]) == 0]
    for view in missing:
        print("missing %s view %s: %s" % (view["level"], view["kind"], view["source"]))
    if missing:
        print("HANDOFF FAIL: %d of %d views missing" % (len(missing), len(views)))
        return 1
    commit = commit_of(arguments.root)

    # Old views are removed first, so the folder holds this collection alone,
    # and it gets a manifest only once every view has passed.
    os.makedirs(arguments.out, exist_ok=True)
    wanted = {os.path.join(arguments.out, view["name"]) for view in views}
    for folder, _, files in os.walk(arguments.out):
        for name in files:
            path = os.path.join(folder, name)
            if path not in wanted:
                os.remove(path)

    for view in views:
        target = os.path.join(arguments.out, view["name"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(view["source"], target + ".part")
        os.replace(target + ".part", target)

    for merged in arguments.merged:
        name, macro, copies = merged.split(":")
        fault = check_merged(os.path.join(arguments.out, name), macro, int(copies))
        if fault:
            print("HANDOFF FAIL: %s" % fault)
            return 1

    lines = ["# path level kind bytes sha256 run commit"]
    for view in views:
        target = os.path.join(arguments.out, view["name"])
        lines.append("%s %s %s %d %s %s %s" % (view["name"], view["level"], view["kind"],
                                               os.path.getsize(target), digest(target), arguments.run, commit))
    manifest = os.path.join(arguments.out, MANIFEST)
    with open(manifest + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(manifest + ".part", manifest)
    print("HANDOFF PASS: %d views of run %s, commit %s, in %s" % (len(views), arguments.run, commit, arguments.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views and write their manifest.")
    parser.add_argument("--root", required=True, help="checkout that the views were built from")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--run", required=True, help="label of the layout run")
    parser.add_argument("--merged", action="append", default=[],
                        help="NAME:MACRO:COUNT, a GDS that must place the macro's own layout COUNT times")
    parser.add_argument("views", nargs="+", help="LEVEL:KIND:SOURCE:NAME")
    arguments = parser.parse_args()
    try:
        return collect(arguments)
    except (RuntimeError, OSError) as error:
        print("HANDOFF FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
