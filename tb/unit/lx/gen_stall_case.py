#!/usr/bin/env python3
# ===========================================================================
# gen_stall_case.py : 2048 x 128 tile for the lx_tready stall testbench
# ===========================================================================

import argparse
import importlib.util
import os
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[3]

# The top-level case writer, loaded by path because this folder has a
# gen_cases.py of its own
spec = importlib.util.spec_from_file_location("case_writer", ROOT / "model" / "gen_cases.py")
case_writer = importlib.util.module_from_spec(spec)
spec.loader.exec_module(case_writer)


def main():
    parser = argparse.ArgumentParser(
        description="Write one 2048 x 128 tile in the top-level testbench's case format "
                    "(tests/cases/README.rst) into FOLDER/lx_stall.")
    parser.add_argument("folder")
    args = parser.parse_args()

    case = case_writer.Case("lx_stall", 121)
    case.configure(case_writer.random_config(case.rng, 512, 128))
    case.tile(case_writer.scene_tile(case.rng, 128, 2048))
    folder = case.save(pathlib.Path(args.folder))
    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"{folder}: 1 tile, {len(case.entries)} input entries, {size / 1024:.0f} KiB")


if __name__ == "__main__":
    main()
