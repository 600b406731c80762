"""Write the manifest of the views.

views_manifest.py --run NAME --top TOP --layout PNR_DIR --out manifest.txt VIEW...
"""

import argparse
import os
import re
import subprocess
import sys

import check_results


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    # a run is named by one word, such as signoff_588750d or unrecorded
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.-]*", options.run):
        print(f"FAIL  manifest: run name {options.run!r} is not one word of letters, digits, '_', '.' or '-'")
        return 1
    try:
        commit = git("rev-parse", "--verify", "HEAD").strip()
        changed = len(git("status", "--porcelain", "--untracked-files=no").splitlines())
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL  manifest: no commit to record: {error}")
        return 1

    lines = [
        f"# {options.top} views of run {options.run}",
        f"# commit {commit}, {changed} tracked files changed in the work tree",
        f"# layout {options.layout}",
    ]
    for path in options.views:
        lines.append(f"{check_results.sha256(path)}  {os.path.basename(path)}")
    with open(options.out + ".tmp", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(options.out + ".tmp", options.out)
    print("\n".join(lines))
    print(f"pass  manifest: run {options.run}, commit {commit[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
