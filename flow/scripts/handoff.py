"""Hand-off copies of a level's views"""

import argparse
import hashlib
import os
import shutil
import struct
import sys
import tomllib

GENERATOR = "make handoff (flow/scripts/handoff.py)"

# Comment forms of the text views
COMMENTS = {
    ".lef": ("# ", ""),
    ".def": ("# ", ""),
    ".sdc": ("# ", ""),
    ".v": ("// ", ""),
    ".lib": ("/* ", " */"),
}

# GDS records that carry a modification and an access time
GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
GDS_ENDLIB = 0x0400

# The date that a copied SPEF carries
SPEF_DATE = '*DATE "00:00:00 Thursday January 1, 1970"'


def fail(message):
    sys.exit(f"handoff: ERROR {message}")


# Write beside the target and rename, so that a stopped copy leaves no view behind
def write_atomic(path, writer):
    partial = f"{path}.partial"
    try:
        with open(partial, "wb") as out:
            writer(out)
    except BaseException:
        os.remove(partial)
        raise
    os.replace(partial, path)


def copy_text(source, target, comment):
    opening, closing = comment
    header = f"{opening}Written by {GENERATOR} from {os.path.basename(source)}{closing}"

    def writer(out):
        out.write(f"{header}\n".encode())
        with open(source, "rb") as view:
            shutil.copyfileobj(view, out, 1 << 20)

    write_atomic(target, writer)
    print(f"handoff: {target} from {source}, generator line added")


# Set the SPEF's date line to a fixed date, so that two extractions of one layout give one file
def copy_spef(source, target):
    def writer(out):
        with open(source, "rb") as view:
            for number, line in enumerate(view):
                if line.startswith(b"*DATE"):
                    out.write(f"{SPEF_DATE}\n".encode())
                    break
                if line.startswith(b"*NAME_MAP") or number > 50:
                    fail(f"{source} has no *DATE line in its header")
                out.write(line)
            shutil.copyfileobj(view, out, 1 << 20)

    write_atomic(target, writer)
    print(f"handoff: {target} from {source}, date line set to {SPEF_DATE}")


# Zero the times in BGNLIB and BGNSTR, as KLayout writes them without timestamps
def copy_gds(source, target):
    with open(source, "rb") as view:
        data = bytearray(view.read())
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{source} ends inside a record header at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"{source} has a record of length {length} at byte {offset}")
        if kind in GDS_DATED:
            if length != 28:
                fail(f"{source} has a {GDS_DATED[kind]} of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if kind == GDS_ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{source} has no ENDLIB record")
    if dated == 0:
        fail(f"{source} has no BGNLIB or BGNSTR record")
    write_atomic(target, lambda out: out.write(memoryview(data)[:offset]))
    print(f"handoff: {target} from {source}, times zeroed in {dated} BGNLIB and BGNSTR records")


def copy_view(source, target):
    extension = os.path.splitext(target)[1]
    if extension == ".gds":
        copy_gds(source, target)
    elif extension == ".spef":
        copy_spef(source, target)
    elif extension in COMMENTS:
        copy_text(source, target, COMMENTS[extension])
    else:
        fail(f"no hand-off form for {target}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# One line a file in the form that sha256sum -c reads
def write_manifest(folder, names, target):
    lines = [f"# sha256 of the hand-off views of {os.path.basename(os.path.normpath(folder))}, "
             f"written by {GENERATOR}"]
    for name in sorted(set(names)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        lines.append(f"{sha256(path)}  {name}")
    write_atomic(target, lambda out: out.write(("\n".join(lines) + "\n").encode()))
    print(f"handoff: {target} lists {len(lines) - 1} files")


# Each mode's SDC files, as a sign-off configuration names them
def list_sdc(config):
    try:
        with open(config, "rb") as text:
            modes = tomllib.load(text).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    files = [sdc for mode in modes for sdc in mode.get("sdc", [])]
    names = [os.path.basename(sdc) for sdc in files]
    if not files:
        fail(f"{config} names no mode with an SDC")
    if len(set(names)) != len(names):
        fail(f"{config} names two SDC files of one name: {' '.join(files)}")
    print(" ".join(files))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
view_command = commands.add_parser("view", help="copy one view")
view_command.add_argument("source")
view_command.add_argument("target")
manifest_command = commands.add_parser("manifest", help="checksums of the views in a folder")
manifest_command.add_argument("folder")
manifest_command.add_argument("names", nargs="+")
manifest_command.add_argument("--out", required=True)
sdc_command = commands.add_parser("sdc", help="the SDC files of every mode of a sign-off configuration")
sdc_command.add_argument("config")
args = parser.parse_args()

if args.command == "view":
    copy_view(args.source, args.target)
elif args.command == "manifest":
    write_manifest(args.folder, args.names, args.out)
else:
    list_sdc(args.config)
