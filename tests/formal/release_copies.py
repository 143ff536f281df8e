#!/usr/bin/env python3
# Elastic buffer copies for the release proof

import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

MODULE_LINE = "module cdr_elastic_buffer #("
RELEASE_1_3_MODULE_LINE = "module cdr_elastic_buffer_1_3 #("
RELEASE_1_3_WRITE_VALUE = "assign write_value = write_first ? first_write : second_write;"
RELEASE_2_0_WRITE_VALUE = (
    "assign write_value = ({ENTRY_WIDTH{write_first}} & first_write)"
    " | ({ENTRY_WIDTH{write_second}} & second_write);"
)

# Faulty write value that drops the second write while the write pointer is odd
FAULT_WRITE_VALUE = (
    "assign write_value = ({ENTRY_WIDTH{write_first}} & first_write)"
    " | ({ENTRY_WIDTH{write_second & ~write_pointer[0]}} & second_write);"
)


class CopyError(Exception):
    pass


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise CopyError(f"{what}: expected exactly one '{old}', found {count}")
    return text.replace(old, new)


def release_1_3(source, release_patch):
    # Take the 2.0 change back in a scratch tree laid out as the patch expects
    with tempfile.TemporaryDirectory() as scratch:
        tree = pathlib.Path(scratch)
        target = tree / "rtl" / source.name
        target.parent.mkdir()
        shutil.copyfile(source, target)
        with open(release_patch) as patch_file:
            result = subprocess.run(
                ["patch", "-s", "-d", str(tree), "-p1", "-R", "--batch", "--fuzz=0", "--no-backup-if-mismatch"],
                stdin=patch_file, capture_output=True, text=True)
        if result.returncode != 0:
            raise CopyError(f"{release_patch} does not come off {source}: {(result.stdout + result.stderr).strip()}")
        text = target.read_text()

    # Check the 1.3 write value and rename the module
    if RELEASE_1_3_WRITE_VALUE not in text:
        raise CopyError(f"release 1.3 copy lacks '{RELEASE_1_3_WRITE_VALUE}'")
    return replace_once(text, MODULE_LINE, RELEASE_1_3_MODULE_LINE, "release 1.3 copy")


def faulty_copy(source):
    text = source.read_text()
    return replace_once(text, RELEASE_2_0_WRITE_VALUE, FAULT_WRITE_VALUE, "faulty copy")


def main():
    parser = argparse.ArgumentParser(description="Write the release 1.3 and the faulty elastic buffer copies")
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        copies = {
            "cdr_elastic_buffer_1_3.sv": release_1_3(args.rtl, args.patch),
            "cdr_elastic_buffer_fault.sv": faulty_copy(args.rtl),
        }
    except (CopyError, OSError) as error:
        print(f"formal: FAIL, {error}", file=sys.stderr)
        return 1

    # Write the copies
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in copies.items():
        path = args.out / name
        path.write_text(text)
        print(f"formal: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
