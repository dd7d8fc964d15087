# =============================================================================
# sim_files.py  Source lists for RTL and gate-level simulation
# =============================================================================

import json
import os
import re
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VT_SUFFIXES = ("R", "L", "SL")


class CheckError(Exception):
    pass


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    return path.resolve()


def design():
    return json.loads(need_file(ROOT / "design.json").read_text())


def rtl_files():
    return [need_file(ROOT / name) for name in design()["files"]]


def macro_models():
    return [need_file(ROOT / "tb/models" / f"{name}.sv") for name in design()["macros"]]


def rtl_models():
    return sorted(need_file(path) for path in (ROOT / "tb/models").glob("*.sv"))


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def cell_models(out_dir):
    """Copies of the kit's RVT cell models, one for each threshold flavour.

    The kit ships RVT models only. The LVT and SLVT cells have the same logic,
    so each file is copied with its cell names renamed, outside the project.
    """
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = flow_home / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    if len(sources) < 2:
        raise CheckError(f"{kit}: no cell models")
    out_dir.mkdir(parents=True, exist_ok=True)
    models = []
    for source in sources:
        text = need_file(source).read_text(errors="replace")
        for suffix in VT_SUFFIXES:
            target = out_dir / f"{source.stem}_{suffix}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(target.resolve())
    return models


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def port_width(netlist, port):
    """Width of a port declared in a flat netlist's header."""
    with open(need_file(netlist), errors="replace") as handle:
        for line in handle:
            match = re.match(rf"\s*(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?{port}\s*[;,]", line)
            if match:
                if match.group(1) is None:
                    return 1
                return abs(int(match.group(1)) - int(match.group(2))) + 1
            if re.match(r"\s*(assign|endmodule)\b", line):
                break
    raise CheckError(f"{netlist}: no declaration of port {port}")


def rtl_parameter(name):
    top = need_file(ROOT / f"rtl/{design()['top']}.sv")
    match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", top.read_text())
    if not match:
        raise CheckError(f"{top}: no default for parameter {name}")
    return int(match.group(1))


def netlist_from_def(def_path, out_path, log_path, openroad):
    """Verilog of a placed or routed DEF, written by OpenROAD."""
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lef_dir = flow_home / "platforms/asap7/lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [lef_dir / f"{name}.lef" for name in design()["macros"]]
    script = out_path.with_suffix(".tcl")
    lines = [f"read_lef {need_file(lef)}" for lef in lefs]
    lines += [f"read_def {need_file(def_path)}", f"write_verilog {out_path}"]
    script.write_text("\n".join(lines) + "\n")
    with open(log_path, "w") as log:
        status = subprocess.run([openroad, "-no_init", "-exit", str(script)], stdout=log,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not out_path.is_file():
        raise CheckError(f"writing the netlist of {def_path} failed, see {log_path}")
    return out_path


def write_list(path, files):
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def run_logged(command, log_path, timeout):
    """Run a shell command from the project root; its exit status, or None on a time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
