# ---------------------------------------------------------------------------
# router_session.py   Run Tcl scripts in the router, several at once
# ---------------------------------------------------------------------------

import os
import shlex
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Settings that the flow's scripts read to find the kit
FLOW_ENVIRONMENT = ("FLOW_DIR", "PLATFORM_DIR", "SRAM_DIR")


class SessionFailed(Exception):
    """A session that exited with an error or left no report."""


def check_environment():
    missing = [name for name in FLOW_ENVIRONMENT if not os.environ.get(name)]
    if missing:
        raise SessionFailed(f"set {', '.join(missing)} as for the flow's stages")


def run(tool, script, settings, log, report):
    """One session of the script with the given environment; the report must appear."""
    report = Path(report)
    report.unlink(missing_ok=True)
    environment = dict(os.environ, **{key: str(value) for key, value in settings.items()})
    with Path(log).open("w") as handle:
        status = subprocess.run(shlex.split(tool) + [str(script)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        tail = "\n".join(Path(log).read_text().splitlines()[-12:])
        raise SessionFailed(f"{script} exited with {status}"
                            f"{'' if report.is_file() else ' and wrote no report'}; see {log}\n{tail}")
    return report


def run_all(tool, script, sessions, parallel):
    """Sessions given as {name: (settings, log, report)}; every one must succeed."""
    check_environment()
    with ThreadPoolExecutor(max_workers=max(1, parallel)) as pool:
        futures = {name: pool.submit(run, tool, script, *session) for name, session in sessions.items()}
        failures = []
        reports = {}
        for name, future in futures.items():
            try:
                reports[name] = future.result()
            except SessionFailed as error:
                failures.append(f"{name}: {error}")
    if failures:
        raise SessionFailed("\n".join(failures))
    return reports
