"""sta sessions on the flat navan_hash, the tile netlist under each tile instance, at one corner."""

import os
import pathlib
import re
import subprocess
import sys
import threading

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIBERTY_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
# The same views as the flow reads
LIBERTY = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = {"slow": "SS", "fast": "FF"}


class SessionError(Exception):
    pass


def liberty(corner, work):
    """The corner's Liberty. The SEQ views are read from a copy in which the
    clock gate's falling arc has no condition: with SE or ENA held at 1 the
    kit's condition leaves the gate passing no rising edge in OpenSTA, and
    every register behind it untimed."""
    process = CORNERS[corner]
    files = []
    for flavour in FLAVOURS:
        for group, date in LIBERTY.items():
            name = f"asap7sc7p5t_{group}_{flavour}_{process}_nldm_{date}.lib"
            path = LIBERTY_DIR / name
            if not path.exists():
                path = path.with_name(name + ".gz")
            if not path.exists():
                raise SessionError(f"no Liberty {name} in {LIBERTY_DIR}")
            if group == "SEQ":
                text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                      path.read_text(errors="replace"))
                if not count:
                    raise SessionError(f"{name} has no clock gate arc to mend")
                path = work / "liberty" / name
                path.parent.mkdir(parents=True, exist_ok=True)
                # Sessions run side by side, so the copy is replaced in one step
                if not path.exists() or path.read_text(errors="replace") != text:
                    partial = path.with_suffix(f".{os.getpid()}.{threading.get_ident()}")
                    partial.write_text(text)
                    os.replace(partial, path)
            files.append(path)
    return files


STITCH_LOCK = threading.Lock()


def stitched(top_spef, tile_spef, work):
    """One SPEF of the flat design, from the two levels' SPEFs joined at
    every tile pin by spef_stitch.py, written once for each pair. Read side by
    side, sta finds no network from a top driver to a load inside a tile and
    gives such a wire no delay."""
    key = "_".join(pathlib.Path(path).parent.parent.name + "_" + pathlib.Path(path).stem for path in (top_spef, tile_spef))
    out = pathlib.Path(work) / "parasitics" / f"{key}.spef"
    with STITCH_LOCK:
        newest = max(os.path.getmtime(top_spef), os.path.getmtime(tile_spef))
        if not out.exists() or os.path.getmtime(out) < newest:
            out.parent.mkdir(parents=True, exist_ok=True)
            partial = out.with_suffix(".partial")
            result = subprocess.run([sys.executable, str(ROOT / "scripts/spef_stitch.py"), "--top", str(top_spef),
                                     "--tile", str(tile_spef), "--out", str(partial)],
                                    capture_output=True, text=True)
            if result.returncode or not partial.exists():
                raise SessionError(f"SPEF stitching failed: {(result.stdout + result.stderr).strip()[-300:]}")
            os.replace(partial, out)
    return out


def load(corner, top, tile, top_spef, tile_spef, work, label):
    """Tcl that reads the corner and the flat design, and stops unless every net driver has parasitics.
    Without parasitics (both None) the wires are ideal, which serves small test netlists only."""
    for path in (top, tile, top_spef, tile_spef):
        if path is not None and not pathlib.Path(path).is_file():
            raise SessionError(f"{path} does not exist")
    libs = " ".join(f'"{path}"' for path in liberty(corner, work))
    script = f"""
suppress_msg 1212 1111
foreach lib [list {libs}] {{ read_liberty $lib }}
read_verilog "{tile}"
read_verilog "{top}"
link_design navan_hash
set tiles [get_cells -filter "ref_name == hash_tile" *]
if {{[llength $tiles] != 8}} {{ error "[llength $tiles] hash_tile instances, not 8" }}
"""
    if top_spef is not None or tile_spef is not None:
        script += f"""
proc read_parasitics {{spef args}} {{
    set divider [lindex [exec grep -m1 {{^\\*DIVIDER}} $spef] 1]
    sta::set_path_divider $divider
    read_spef {{*}}$args $spef
    sta::set_path_divider /
}}
read_parasitics "{stitched(top_spef, tile_spef, work)}"
report_parasitic_annotation -report_unannotated > {work}/{label}_annotation.txt
set annotation [open {work}/{label}_annotation.txt]
set text [read $annotation]
close $annotation

# A driver whose net has no load needs no parasitics
regexp {{Found \d+ unannotated drivers\.\n(.*?)Found}} $text -> listed
set missing {{}}
foreach line [split $listed "\n"] {{
    if {{![regexp {{^ (\S+)$}} $line -> name]}} continue
    set pin [get_pins -quiet $name]
    if {{$pin eq ""}} {{ set pin [get_ports -quiet $name] }}
    set net [get_nets -quiet -of_objects $pin]
    if {{$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0}} continue
    lappend missing $name
}}
if {{[llength $missing]}} {{ error "[llength $missing] loaded nets without parasitics, the first [lrange $missing 0 2]" }}
"""
    script += """
# With this set, at_mean_arrival in the SDC propagates every clock and counts from the tree
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the top's own registers,
# as at the top's sign-off, where the tiles are macros. Flat, the tiles'
# flops would outweigh them in that mean, so each time the SDC sources the
# port budget procedures their register list loses the flops inside tiles.
set ::tile_prefixes [lmap instance $tiles {string cat [get_full_name $instance] /}]
proc in_tile {name} {
    foreach prefix $::tile_prefixes {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}
rename source ::source_file
proc source {args} {
    set result [uplevel 1 [list ::source_file {*}$args]]
    if {[info commands ::clock_arrival::latencies] ne ""
        && [string first in_tile [info body ::clock_arrival::latencies]] < 0} {
        catch {rename ::clock_arrival::all_latencies ""}
        rename ::clock_arrival::latencies ::clock_arrival::all_latencies
        proc ::clock_arrival::latencies {{skip {}}} {
            set found {}
            dict for {clock pins} [all_latencies $skip] {
                dict for {pin corners} $pins {
                    if {[::in_tile [get_full_name $pin]]} continue
                    dict set found $clock $pin $corners
                }
            }
            return $found
        }
    }
    return $result
}
"""
    return script


def run(script, log, threads=4, timeout=3600):
    """Runs the script in sta from the project's root. Returns the log's text."""
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    tcl = log.with_suffix(".tcl")
    tcl.write_text(script)
    environment = dict(os.environ, NAVAN_ROOT=str(ROOT))
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(tcl)],
                                    stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SessionError(f"sta ran past {timeout} s, see {log}")
    text = log.read_text()
    if result.returncode or re.search(r"^Error", text, re.M):
        found = re.findall(r"^Error.*", text, re.M)
        raise SessionError(f"sta stopped ({found[0] if found else 'exit ' + str(result.returncode)}), see {log}")

    # A SPEF line that sta could not place leaves its net partly annotated
    unread = re.findall(r"^Warning \d+: \S+\.spef line \d+, .*", text, re.M)
    if unread:
        raise SessionError(f"{len(unread)} SPEF lines not read, the first: {unread[0]}")
    return text
