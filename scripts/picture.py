#!/usr/bin/env python3
# ===========================================================================
# picture.py : small PNG of a placed or routed DEF
# ===========================================================================

import argparse
import os
import subprocess
import sys
import tempfile

VIEW = """
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
read_def {def_file}
save_image -width {width} \\
  -display_option {{Nets/Power false}} -display_option {{Nets/Ground false}} \\
  -display_option {{Layers/M1 false}} -display_option {{Layers/M2 false}} -display_option {{Layers/V1 false}} \\
  -display_option {{Nets/Signal {nets}}} -display_option {{Nets/Clock {nets}}} \\
  {png}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600,
                        help="pixels; cells are drawn only from about 1600 across")
    parser.add_argument("--nets", action="store_true", help="draw signal wires too")
    args = parser.parse_args()

    script = VIEW.format(lefs=" ".join(args.lef), def_file=args.def_file, png=os.path.abspath(args.png),
                         width=args.width, nets="true" if args.nets else "false")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                            env=env, capture_output=True, text=True, timeout=600)
    os.unlink(handle.name)
    if result.returncode != 0 or not os.path.exists(args.png):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"picture: no image written to {args.png}")
    print(f"picture: {args.png}")


if __name__ == "__main__":
    main()
