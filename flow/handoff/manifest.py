import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    stamp = os.stat(path).st_mtime
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).isoformat(timespec="seconds")


def git(repo, *words):
    return subprocess.run(["git", "-C", repo, *words], check=True, capture_output=True, text=True).stdout


def read_run(name, database, report, problems):
    if not os.path.isfile(database):
        problems.append(f"run {name}: no database {database}")
        return None
    if not os.path.isfile(report):
        problems.append(f"run {name}: no sign-off report {report}")
        return None
    try:
        with open(report) as file:
            signoff = json.load(file)
        verdict = signoff["verdict"]
        inputs = signoff["inputs"].values()
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        problems.append(f"run {name}: no verdict or inputs in {report} ({error!r})")
        return None

    # The report must list the database among its inputs, so that an earlier
    # pass's verdict is never recorded for a database written since.
    digest = sha256(database)
    if digest not in inputs:
        problems.append(f"run {name}: {report} does not cover {database}")
        return None
    return {
        "database": database,
        "database_sha256": digest,
        "database_modified": modified(database),
        "signoff_report": report,
        "signoff_verdict": verdict,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--repo", default=".")
    parser.add_argument("--run", action="append", default=[], help="NAME=DATABASE=REPORT")
    parser.add_argument("--entry", action="append", default=[], help="FILE=RUN:SOURCE, RUN '-' for none")
    args = parser.parse_args()

    problems = []
    runs = {}
    for item in args.run:
        name, database, report = item.split("=", 2)
        run = read_run(name, database, report, problems)
        if run:
            runs[name] = run

    files = []
    named = set()
    for item in args.entry:
        name, origin = item.split("=", 1)
        run, source = origin.split(":", 1)
        path = os.path.join(args.dir, name)
        named.add(os.path.normpath(name))
        if not os.path.isfile(path):
            problems.append(f"{name}: missing")
            continue
        if run != "-" and run not in runs:
            problems.append(f"{name}: unknown run {run}")
            continue
        entry = {"file": name, "sha256": sha256(path), "source": source}
        if run != "-":
            entry["run"] = run
        files.append(entry)

    # Nothing may lie in the hand-off beside the files named.
    for root, _, names in os.walk(args.dir):
        for name in names:
            relative = os.path.normpath(os.path.relpath(os.path.join(root, name), args.dir))
            if relative != "MANIFEST" and relative not in named:
                problems.append(f"{relative}: not named in the manifest")

    if problems:
        print("\n".join(problems))
        print("FAIL: manifest not written")
        return 1

    changes = git(args.repo, "status", "--porcelain", "--untracked-files=no").splitlines()
    manifest = {
        "design": "lundy_alu",
        "commit": git(args.repo, "rev-parse", "HEAD").strip(),
        "uncommitted_changes": [line[3:] for line in changes],
        "runs": runs,
        "files": files,
    }
    with open(os.path.join(args.dir, "MANIFEST"), "w") as file:
        json.dump(manifest, file, indent=2)
        file.write("\n")
    print(f"PASS: {len(files)} files in {os.path.join(args.dir, 'MANIFEST')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
