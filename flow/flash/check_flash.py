#!/usr/bin/env python3
# ============================================================================
# check_flash.py : layout of the multiboot configuration flash image
# ============================================================================
import sys

SYNC = bytes.fromhex("ffffbdb3")
LFE5U_85F = bytes.fromhex("41113043")
VERIFY_ID = bytes.fromhex("e2000000")


def main(path, flash_mbit, regions):
    try:
        image = open(path, "rb").read()
    except OSError as error:
        print(f"flash: cannot read {path}: {error}")
        return 1
    flash_bytes = flash_mbit * 1024 * 1024 // 8
    problems = []
    if len(image) > flash_bytes:
        problems.append(f"image of {len(image)} bytes is larger than the {flash_mbit} Mbit flash")

    # each bitstream starts after 256 bytes of padding at its region
    starts = sorted(regions.values())
    print(f"  {'region':10s} {'address':>10s} {'bytes':>10s}  device")
    for name, address in sorted(regions.items(), key=lambda item: item[1]):
        following = [start for start in starts if start > address]
        end = following[0] if following else len(image) - 512
        body = image[address:end]
        sync = body.find(SYNC, 0, 1024)
        used = len(body.rstrip(b"\xff"))
        verify = body.find(VERIFY_ID + LFE5U_85F, 0, 4096)
        device = "LFE5U-85F" if verify >= 0 else "unknown"
        print(f"  {name:10s} {address:#10x} {used:10d}  {device}")
        if sync < 0:
            problems.append(f"no bitstream starts at {name} ({address:#x})")
        if verify < 0:
            problems.append(f"the {name} bitstream carries no LFE5U-85F device ID")

    # the jump command near the top of the flash selects the fallback image
    fallback = regions.get("fallback")
    top = image[-512:]
    jump = bytes([0x7E, 0, 0, 0, 0x03]) + fallback.to_bytes(3, "big") if fallback is not None else None
    if jump is None or jump not in top:
        problems.append("no jump command to the fallback image at the top of the flash")
    else:
        print(f"  jump command to {fallback:#x} at {len(image) - 512 + top.find(jump):#x}")

    for problem in problems:
        print(f"flash: {problem}")
    if problems:
        return 1
    print(f"flash: {len(regions)} images in {len(image)} bytes of a {flash_mbit} Mbit flash")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print("usage: check_flash.py image.bin flash_mbit name=address...")
        sys.exit(2)
    try:
        regions = {name: int(value, 0) for name, value in (item.split("=") for item in sys.argv[3:])}
        flash_mbit = int(sys.argv[2])
    except ValueError as error:
        print(f"flash: bad argument: {error}")
        sys.exit(2)
    sys.exit(main(sys.argv[1], flash_mbit, regions))
