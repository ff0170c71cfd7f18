#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py     Manifest of the hand-off views
# ============================================================================
"""Writes HANDOFF/manifest.toml: every file of each block with its size and
sha256, the commit of the build, and each level's sign-off verdict as the
last sign-off run of that level left it."""

import hashlib
import json
import pathlib
import subprocess
import sys

# Kind and corners of a hand-off file, by its suffix
KINDS = [
    ("_SS.lib", "liberty", "SS"),
    ("_TT.lib", "liberty", "TT"),
    ("_FF.lib", "liberty", "FF"),
    (".func.sdc", "sdc", "func"),
    (".shift.sdc", "sdc", "shift"),
    (".spef", "spef", "SS TT FF"),
    (".rules.log", "rule report", ""),
    (".gds", "gds", ""),
    (".lef", "lef", ""),
    (".v", "netlist", ""),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip()


def kind_of(name):
    for suffix, kind, corner in KINDS:
        if name.endswith(suffix):
            return kind, corner
    raise SystemExit(f"handoff_manifest: no kind for {name}")


def signoff_verdict(build, block):
    """Verdict of the level's last sign-off run, and whether the files it
    read are still the ones in the build and the worktree."""
    report = build / "signoff" / block / "report.json"
    if not report.exists():
        return "not run", f"no {report}"
    data = json.loads(report.read_text())
    verdict = data.get("verdict", "")
    if not verdict:
        return "unreadable", f"{report} gives no verdict"
    if data.get("release"):
        verdict = f"{verdict} (release)"
    changed = []
    for name, digest in sorted(data.get("inputs", {}).items()):
        path = pathlib.Path(name)
        if not path.exists() or sha256(path) != digest:
            changed.append(name)
    if changed:
        return f"{verdict} on other inputs", f"{len(changed)} of {len(data.get('inputs', {}))} files read by that run have changed since: {', '.join(changed)}"
    return verdict, f"every one of the {len(data.get('inputs', {}))} files read by that run is unchanged"


def quote(text):
    return json.dumps(text)


def main():
    handoff = pathlib.Path(sys.argv[1])
    build = pathlib.Path(sys.argv[2])
    blocks = sys.argv[3:]

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")
    lines = [
        "# Hand-off views of Caliban-DSK, written by scripts/handoff_manifest.py (make handoff)",
        f"commit     = {quote(commit)}",
        f"worktree   = {quote('clean' if not changes else 'with uncommitted changes: ' + ' '.join(line[3:] for line in changes.splitlines() if line.strip()))}",
        f"build      = {quote(str(build))}",
        "parasitics = " + quote("one extraction per level: the ASAP7 kit has one set of extraction rules, "
                                "so the one SPEF of each level serves the SS, TT and FF corners"),
        "",
    ]
    for block in blocks:
        folder = handoff / block
        verdict, detail = signoff_verdict(build, block)
        rules = folder / f"{block}.rules.log"
        summary = [line for line in rules.read_text().splitlines() if line.startswith("check_rules ")] if rules.exists() else []
        if len(summary) != 1:
            raise SystemExit(f"handoff_manifest: {rules} has no verdict line")
        lines += [
            "[[block]]",
            f"name           = {quote(block)}",
            f"signoff        = {quote(verdict)}",
            f"signoff_run    = {quote(detail)}",
            f"rules          = {quote(summary[0])}",
            "",
        ]
        files = sorted(path for path in folder.iterdir() if path.is_file())
        if not files:
            raise SystemExit(f"handoff_manifest: {folder} is empty")
        for path in files:
            kind, corner = kind_of(path.name)
            lines += [
                "[[block.file]]",
                f"name    = {quote(path.name)}",
                f"kind    = {quote(kind)}",
                f"corners = {quote(corner)}",
                f"bytes   = {path.stat().st_size}",
                f"sha256  = {quote(sha256(path))}",
                "",
            ]
    (handoff / "manifest.toml").write_text("\n".join(lines))


if __name__ == "__main__":
    main()
