# ============================================================================
# manifest.py  Manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import subprocess
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        return None
    return result.stdout.rstrip("\n")


# The tree counts as dirty when a file differs from the commit or is new
# and not ignored. The build folder, and with it the views, is ignored.
def commit_lines():
    head = git("rev-parse", "HEAD")
    if head is None:
        return ["commit      none, not a git checkout"]
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    described = git("describe", "--always", "--abbrev=12")
    if not changed:
        return [f"commit      {described} ({head})", "tree        clean"]
    lines = [f"commit      {described}-dirty ({head})",
             f"tree        dirty, {len(changed)} files differ from the commit:"]
    return lines + [f"              {line[:2]} {line[3:]}" for line in changed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", type=Path, required=True)
    arguments = parser.parse_args()

    files = sorted(path for path in arguments.folder.iterdir()
                   if path.is_file() and path.resolve() != arguments.out.resolve())
    if not files:
        raise SystemExit(f"manifest: no views in {arguments.folder}")

    time = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    lines = [
        f"ecf_tile hand-off views, {arguments.revision} revision",
        "",
        f"revision    {arguments.revision}",
        *commit_lines(),
        f"run         {arguments.run}, {time}",
        f"layout      {arguments.layout} sha256 {sha256(arguments.layout)}",
        "",
        f"{'sha256':64}  file",
    ]
    lines += [f"{sha256(path)}  {path.name}" for path in files]

    partial = arguments.out.with_name(arguments.out.name + ".new")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(arguments.out)
    print(f"manifest: {len(files)} files in {arguments.out}")


if __name__ == "__main__":
    main()
