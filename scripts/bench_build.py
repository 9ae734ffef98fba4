"""The top's bench on Verilator, built as the sign-off builds it, for the project's checks that run the bench on a
changed copy of the design or with extra files."""
import subprocess
from pathlib import Path

MACRO_MODELS = ["rtl/macro/fakeram_256x64.sv", "rtl/macro/fakeram_256x128.sv"]


def build_bench(sources, top, work, jobs):
    """Builds `top` from `sources` into work/obj. Returns the binary and None, or None and what went wrong."""
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        return None, f"missing {missing}"
    objects = Path(work) / "obj"
    log = Path(work) / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--top-module", top,
               "--Mdir", str(objects)] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    binary = objects / f"V{top}"
    if result.returncode != 0 or not binary.is_file():
        return None, f"the bench does not build, log {log}"
    return binary, None
