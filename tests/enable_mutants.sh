#!/usr/bin/env bash
# Usage: enable_mutants.sh WORK REVISION JOBS SIMULATOR_TEMPLATE
# The template holds {args}, {top} and {timescale}, and REVISION is the
# release whose RTL had none of the gates under test.
set -u
work=$1
revision=$2
jobs=$3
export simulator=$4
repository=$(pwd)
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
export work
started=$(date +%s)

helper=$(cat <<'PYTHON'
import json, re, subprocess, sys, tomllib
from pathlib import Path

work = Path(sys.argv[2])
repository = Path.cwd()

# MUTATION KINDS
# Each site lists its kinds. "open" is the enable stuck at 1, "no_reset"
# drops the reset term, "late" takes the enable through a flop on the
# gate's own clock, so the group loads one cycle after it should, and a
# kind with an expression replaces the enable with it ({e} is the enable).
# A reason marks a mutant that is equivalent by construction.
# An open macro gate changes only power, because the macro's ce, we, wen
# and ren pins still decide. Macro gates therefore get the late kind, and
# the bank gate, which serves reads and writes, is also closed on one
# access at a time. The late kind is given to every site whose open
# mutant is equivalent, so that each site has one that can be caught.
MACRO_OPEN = ("The macro's own enable pins still decide every access, and its read port holds "
              "without a read, so an open gate only adds clock power.")
CAPTURE_OPEN = ("The macro's read port changes only on a read, and every read is captured in the next "
                "cycle, so a capture in any other cycle loads the word already held.")
SITES = {
    "gfprx_buffer_bank.u_ram_gate": {
        "open": MACRO_OPEN,
        "late": None,
        "closed_on_writes": ("{e} && !we_q", None),
        "closed_on_reads": ("{e} && we_q", None),
    },
    "gfprx_buffer_bank.u_capture_gate": {"open": CAPTURE_OPEN, "late": None},
    "gfprx_regfile_2p.u_write_gate": {"open": MACRO_OPEN, "late": None},
    "gfprx_regfile_2p.u_read_gate": {"open": MACRO_OPEN, "late": None},
    "gfprx_regfile_2p.g_capture_gate.u_capture_gate": {"open": CAPTURE_OPEN, "late": None},
    "gfprx_scheduler.g_join_entry.u_gate": {"open": None},
    "gfprx_scheduler.u_append_gate": {
        "open": ("The append register is read only while append_valid is set, which is the cycle after "
                 "a pop, and every pop loads it."),
        "late": None,
    },
    "gfprx_scheduler.u_write_gate": {
        "open": ("The register files read the write address and data only with desc_wen or link_wen, "
                 "which follow append_valid by one cycle, and every cycle with append_valid loads them."),
        "late": None,
    },
    "gfprx_scheduler.g_list.u_gate": {
        "open": ("Every head and tail register keeps its own load condition, and each condition holds "
                 "append_hit or link3_chan_hit, the gate's two terms."),
        "late": None,
    },
    "gfprx_scheduler.g_desc_entry.u_gate": {"open": None},
    "gfprx_scheduler.g_out_entry.u_data_gate": {"open": None},
    "gfprx_scheduler.g_out_entry.u_control_gate": {
        "open": None,
        "no_reset": ("The port's control outputs count only with out_valid, and an entry is offered only "
                     "after its push has loaded it, so a control field kept through reset is never "
                     "taken. The reset keeps the outputs known for the four-state check."),
    },
    "gfprx_slot.u_standby_gate": {"open": None, "no_reset": None},
    "gfprx_slot.u_size_gate": {
        "open": ("The active calendar changes only in reset and at a swap, which is always followed by "
                 "r2_mf_start and r3_mf_start, so a load at any other edge gives the values already "
                 "held."),
        "no_reset": None,
        "late": ("Sizes and periods are read at the multiframe start only for a tributary that the swap "
                 "changed, whose Cm is then 0, and an unchanged tributary keeps its period, so loading "
                 "both a cycle later changes no decision."),
    },
    "gfprx_slot.u_cm_gate": {
        "open": ("The multiframe branch needs r2_mf_start and the JC branch needs jc_accept, which holds "
                 "r1_jc, so an open gate loads nothing more."),
        "no_reset": None,
        "late": None,
    },
    "gfprx_stats.g_acc.u_gate": {
        "open": ("Each accumulator keeps its own load condition, and every condition is one of the "
                 "gate's terms."),
        "no_reset": None,
        "late": None,
    },
    "gfprx_stats.u_add_gate": {
        "open": ("The sums are read only in the write-back after a take, and every take loads them. A "
                 "zeroing write ignores them."),
        "late": None,
    },
    "gfprx_stats.u_write_gate": {
        "open": ("The write data is read by the write that follows add_valid and by a counter read, "
                 "whose acknowledge comes with that write, and every cycle with add_valid loads it."),
        "late": None,
    },
    "gfprx_regs.u_access_gate": {
        "open": ("The ring node holds address, data and direction from its request toggle until it sees "
                 "the acknowledge, so while the request is pending every load gives the values already "
                 "held, and in IDLE nothing that loads reads the access registers."),
    },
    "gfprx_regs.g_counter.u_gate": {"open": None, "no_reset": None},
    "gfprx_regs.u_high_gate": {"open": None, "no_reset": None},
    "gfprx_regs.u_rdata_gate": {"open": None},
}
# One copy's kind is equivalent where its siblings' are not. None is now:
# LANE_RESETS counts the lane reset of a hold of core_clk, so its gate's
# reset term is needed like its siblings'.
COPY_REASONS = {}
# OUT OF REACH
# A mutant that differs only in a value that no run of a few hundred
# microseconds can reach. It is listed with its reason and does not fail the
# check; a catch shows that the reason is wrong and fails it.
REACH = {
    ("gfprx_regs.u_high_gate", "open"): ("The high half differs only while a per-channel counter is 2^32 "
                                         "or more: 4.3 GB on one channel, 0.34 s at the full 100 Gb/s, "
                                         "against runs of under 1 ms."),
    ("gfprx_regs.u_high_gate", "no_reset"): ("The high half kept through a reset is nonzero only after a "
                                             "per-channel counter reached 2^32: 4.3 GB on one channel, "
                                             "0.34 s at the full 100 Gb/s, against runs of under 1 ms."),
}
KIND_TEXT = {
    "open": "enable stuck at 1",
    "no_reset": "reset term removed",
    "late": "enable one cycle late",
    "closed_on_writes": "enable 0 on writes",
    "closed_on_reads": "enable 0 on reads",
}
INSTANCE = re.compile(r"^(\s*)gfprx_clock_gate\s+(u_\w+)\s*\(")


def fail(text):
    print(f"ENABLE MUTANTS FAIL {text}")
    sys.exit(1)


def code_of(line):
    return line.split("//", 1)[0]


def port(lines, start, name):
    for index in range(start, len(lines)):
        match = re.match(rf"^(\s*\.{name}\s*)\((.*)\)(\s*,?\s*)$", code_of(lines[index]).rstrip())
        if match:
            return index, match.group(2).strip()
        if ");" in lines[index]:
            break
    fail(f"no .{name} port found below line {start + 1}")


def site_label(lines, at, module):
    blocks = []
    for line in lines[:at]:
        for token in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", code_of(line)):
            if token.group(0) == "end":
                if not blocks:
                    fail(f"unbalanced begin and end above line {at + 1} of {module}")
                blocks.pop()
            else:
                blocks.append(token.group(1))
    return ".".join([module] + [name for name in blocks if name] + [INSTANCE.match(lines[at]).group(2)])


def reset_free(text, enable):
    definition = enable
    if re.fullmatch(r"\w+(\[\w+\])?", enable):
        match = re.search(rf"\bassign\s+{re.escape(enable)}\s*=\s*(.*?);", text, flags=re.S)
        if match:
            definition = " ".join(match.group(1).split())
    if not re.search(r"\brst\b", definition):
        return None
    match = re.fullmatch(r"rst\s*\|\|\s*(.+)", definition)
    if not match or re.search(r"\brst\b|\?", match.group(1)):
        fail(f"reset term of enable {enable} not understood: {definition}")
    return match.group(1)


def sites():
    diff = subprocess.run(["git", "diff", "-U0", "--no-color", sys.argv[3], "--", "rtl/"],
                          capture_output=True, text=True)
    if diff.returncode != 0:
        fail(f"git diff against {sys.argv[3]} failed: {diff.stderr.strip()}")
    added = []
    current = None
    line_number = 0
    for line in diff.stdout.splitlines():
        if line.startswith("+++ "):
            current = None if line.endswith("/dev/null") else line[6:]
        elif line.startswith("@@"):
            line_number = int(re.match(r"@@ -\S+ \+(\d+)", line).group(1))
        elif line.startswith("+") and current:
            if INSTANCE.match(line[1:]):
                added.append((current, line_number))
            line_number += 1
    found = []
    for name, number in added:
        text = (repository / name).read_text()
        lines = text.splitlines()
        module = re.search(r"^\s*module\s+(\w+)", text, flags=re.M).group(1)
        label = site_label(lines, number - 1, module)
        _, clock = port(lines, number - 1, "clk")
        _, enable = port(lines, number - 1, "enable")
        found.append({"file": name, "line": number, "label": label, "clock": clock, "enable": enable,
                      "reset_free": reset_free(text, enable)})
    labels = [site["label"] for site in found]
    if not found:
        fail(f"no clock gate added since {sys.argv[3]}")
    if len(set(labels)) != len(labels):
        fail("two added gates share a label")
    for label in labels:
        if label not in SITES:
            fail(f"added gate {label} has no kinds in this script")
    for label in SITES:
        if label not in labels:
            fail(f"gate {label} of this script was not added since {sys.argv[3]}")
    for site in found:
        kinds = SITES[site["label"]]
        if (site["reset_free"] is None) == ("no_reset" in kinds):
            fail(f"gate {site['label']} and its kinds disagree on a reset term")
    (work / "sites.json").write_text(json.dumps(found, indent=1))
    for site in found:
        print(f"site {site['label']} ({site['file']}:{site['line']}) enable {site['enable']}")


# COPIES
# A copy of rtl/ in which each added gate prints its path at time 0. A
# mutant changes the enable of one printed path only.
def edit(text, file_sites, mutant):
    lines = text.splitlines()
    for site in sorted(file_sites, key=lambda site: -site["line"]):
        at = site["line"] - 1
        indent = INSTANCE.match(lines[at]).group(1)
        instance = INSTANCE.match(lines[at]).group(2)
        added = [f'{indent}initial $display("enable gate %m.{instance} {site["label"]}");']
        if mutant and mutant["label"] == site["label"]:
            # The path names the copy below the bench's top, so that one
            # mutant serves every top that instantiates the design.
            scope = "." + mutant["path"].rsplit(".", 1)[0]
            enable = site["enable"]
            kind = mutant["kind"]
            added += [f"{indent}bit mutant_selected;",
                      f"{indent}string mutant_here;",
                      f"{indent}initial begin",
                      f'{indent}  mutant_here = $sformatf("%m");',
                      f"{indent}  mutant_selected = mutant_here.len() > {len(scope)} &&",
                      f"{indent}    mutant_here.substr(mutant_here.len() - {len(scope)}, mutant_here.len() - 1) == \"{scope}\";",
                      f"{indent}end"]
            if kind == "open":
                replacement = "1'b1"
            elif kind == "no_reset":
                replacement = site["reset_free"]
            elif kind == "late":
                added += [f"{indent}logic mutant_late;",
                          f"{indent}always_ff @(posedge {site['clock']}) mutant_late <= {enable};"]
                replacement = "mutant_late"
            else:
                replacement = SITES[site["label"]][kind][0].format(e=enable)
            index, _ = port(lines, at, "enable")
            head, tail = re.match(r"^(\s*\.enable\s*)\(.*\)(\s*,?\s*)$", lines[index].rstrip()).groups()
            lines[index] = f"{head}(mutant_selected ? ({replacement}) : ({enable})){tail}"
        lines[at:at] = added
    return "\n".join(lines) + "\n"


def frame():
    found = json.loads((work / "sites.json").read_text())
    folder = work / "frame" / "rtl"
    folder.mkdir(parents=True)
    for path in sorted((repository / "rtl").glob("*.sv")):
        file_sites = [site for site in found if site["file"] == f"rtl/{path.name}"]
        (folder / path.name).write_text(edit(path.read_text(), file_sites, None))

    # RUNS
    design = json.loads((repository / "design.json").read_text())
    settings = tomllib.loads((repository / "signoff/gfprx_common.toml").read_text())
    benches = [(design["bench"], [])] + [(extra, extra.get("defines", [])) for extra in settings.get("extra_bench", [])]
    arguments = work / "frame" / "args"
    arguments.mkdir()
    runs = []
    for bench, defines in benches:
        for plusarg in bench["plusargs"]:
            words = [plusarg.split("=", 1)[-1]] + [define.lower() for define in defines]
            name = re.sub(r"[^\w]+", "_", "_".join(words)).strip("_")
            lines = [f"+incdir+{repository / include}" for include in bench.get("inc", [])]
            lines += [f"+define+{define}" for define in defines]
            lines += [str(folder / Path(source).name) for source in design["files"]]
            lines += [str(repository / source) for source in bench["files"]]
            lines.append(plusarg)
            (arguments / f"{name}.f").write_text("\n".join(lines) + "\n")
            runs.append({"name": name, "top": bench["top"], "timescale": bench.get("timescale", "1ns/1ps")})
    if len(runs) != len({run["name"] for run in runs}):
        fail("two bench runs share a name")
    (work / "runs.json").write_text(json.dumps(runs, indent=1))
    with open(work / "runs.txt", "w") as handle:
        for run in runs:
            handle.write(f"{run['name']} {arguments / (run['name'] + '.f')} {run['top']} {run['timescale']}\n")


# MUTANTS
# Each copy of a gate is mutated once and run under every run that
# elaborates it, as the unmutated runs listed it. A copy is named by its
# path below the bench's top, so the design bench and the extra benches,
# whose tops differ, run the same mutant.
def mutants():
    found = {site["label"]: site for site in json.loads((work / "sites.json").read_text())}
    runs = json.loads((work / "runs.json").read_text())
    seen = {}
    for run in runs:
        log = (work / "sanity" / f"{run['name']}.log").read_text(errors="replace")
        for full_path, label in re.findall(r"^enable gate (\S+) (\S+)\s*$", log, flags=re.M):
            if label not in found:
                fail(f"run {run['name']} printed an unknown gate {label}")
            if not re.match(r"^\w+\.dut\.", full_path):
                fail(f"run {run['name']} printed a gate outside a top's dut instance: {full_path}")
            path = full_path.split(".", 1)[1]
            seen.setdefault((label, path), [])
            if run["name"] not in seen[(label, path)]:
                seen[(label, path)].append(run["name"])
    for label in found:
        if not any(key[0] == label for key in seen):
            fail(f"no run elaborates gate {label}")
    folder = work / "mutants"
    folder.mkdir()
    listing = []
    number = 0
    for label, site in found.items():
        paths = sorted((path for key_label, path in seen if key_label == label),
                       key=lambda path: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)])
        source = (repository / site["file"]).read_text()
        file_sites = [other for other in found.values() if other["file"] == site["file"]]
        for path in paths:
            for kind, setting in SITES[label].items():
                number += 1
                name = f"m{number:03d}"
                reason = setting[1] if isinstance(setting, tuple) else setting
                reason = COPY_REASONS.get((path, kind), reason)
                mutant = {"name": name, "label": label, "path": path, "kind": kind, "reason": reason,
                          "runs": seen[(label, path)], "file": Path(site["file"]).name}
                (folder / name).mkdir()
                (folder / name / mutant["file"]).write_text(edit(source, file_sites, mutant))
                (folder / name / "mutant.json").write_text(json.dumps(mutant, indent=1))
                listing.append(name)
    used = {(json.loads((folder / name / "mutant.json").read_text())["path"],
             json.loads((folder / name / "mutant.json").read_text())["kind"]) for name in listing}
    for key in COPY_REASONS:
        if key not in used:
            fail(f"copy reason for {key[0]} {key[1]} names no mutant")
    (work / "mutants.txt").write_text("\n".join(listing) + "\n")
    print(f"{len(listing)} mutants over {len(seen)} gate copies of {len(found)} added gates")


# SUMMARY
def summary():
    rows = []
    for name in (work / "mutants.txt").read_text().split():
        mutant = json.loads((work / "mutants" / name / "mutant.json").read_text())
        result_path = work / "mutants" / name / "result"
        result = result_path.read_text().strip() if result_path.exists() else "ERROR no result"
        rows.append((mutant, result))
    survivors, errors, refuted = [], [], []
    counts = {"CAUGHT": 0, "SURVIVED": 0, "EQUIVALENT": 0, "OUT OF REACH": 0, "ERROR": 0}
    print(f"{'gate':58} {'mutation':24} outcome")
    for mutant, result in rows:
        gate = re.sub(r"^dut\.", "", mutant["path"])
        verdict = result.split()[0]
        reach = REACH.get((mutant["label"], mutant["kind"]))
        if reach and verdict == "SURVIVED":
            outcome = "OUT OF REACH (survived): " + reach
            counts["OUT OF REACH"] += 1
        elif reach and verdict == "CAUGHT":
            outcome = result + " (listed as out of reach, so its reason is wrong)"
            refuted.append(f"{gate} {mutant['kind']}")
            counts["CAUGHT"] += 1
        elif mutant["reason"] and verdict == "SURVIVED":
            outcome = "EQUIVALENT (all runs pass): " + mutant["reason"]
            counts["EQUIVALENT"] += 1
        elif mutant["reason"] and verdict == "CAUGHT":
            outcome = result + " (listed as equivalent, so its reason is wrong)"
            refuted.append(f"{gate} {mutant['kind']}")
            counts["CAUGHT"] += 1
        else:
            outcome = result
            counts[verdict] = counts.get(verdict, 0) + 1
            if verdict == "SURVIVED":
                survivors.append(f"{gate} {mutant['kind']}")
            elif verdict != "CAUGHT":
                errors.append(f"{gate} {mutant['kind']}")
        print(f"{gate:58} {KIND_TEXT[mutant['kind']]:24} {outcome}")
    print(f"{len(rows)} mutants: {counts['CAUGHT']} caught, {counts['SURVIVED']} survived, "
          f"{counts['EQUIVALENT']} equivalent, {counts['OUT OF REACH']} out of reach of a short run "
          f"(survived), {len(errors)} did not run")
    problems = []
    if survivors:
        problems.append(f"{len(survivors)} survivors: " + ", ".join(survivors))
    if errors:
        problems.append(f"{len(errors)} mutants did not run: " + ", ".join(errors))
    if refuted:
        problems.append(f"{len(refuted)} listed as equivalent but caught: " + ", ".join(refuted))
    if problems:
        print("ENABLE MUTANTS FAIL " + "; ".join(problems))
        sys.exit(1)
    if counts["OUT OF REACH"]:
        print(f"ENABLE MUTANTS PASS with {counts['OUT OF REACH']} survivors out of reach of a short run, listed above")
    else:
        print("ENABLE MUTANTS PASS")


{"sites": sites, "frame": frame, "mutants": mutants, "summary": summary}[sys.argv[1]]()
PYTHON
)

# $1 log, $2 exit status: pass, CAUGHT, or ERROR with the reason
judge() {
  local log=$1 status=$2 first
  if ! grep -q "^test [^ ]*, seed " "$log"; then
    echo "ERROR the run did not start (status $status): $(grep -m 1 -i "error" "$log" | cut -c 1-100)"
  elif [ "$status" -eq 124 ]; then
    echo "ERROR the run passed the wall-clock limit"
  elif [ "$status" -eq 0 ] && grep -q "^BENCH PASS *$" "$log"; then
    echo pass
  elif first=$(grep -m 1 "^ERROR\|^BENCH FAIL" "$log"); then
    echo "CAUGHT $first" | cut -c 1-160
  else
    echo "ERROR the run ended with status $status and no failure message"
  fi
}
export -f judge

# $1 run name, $2 argument file, $3 top, $4 timescale, $5 log
simulate() {
  local command=${simulator//\{args\}/$2}
  command=${command//\{top\}/$3}
  command=${command//\{timescale\}/$4}
  bash -c "$command" > "$5" 2>&1
}
export -f simulate

# $1 mutant folder. Its runs stop at the first one that fails.
run_mutant() {
  local folder=$work/mutants/$1 name file run arguments top timescale verdict
  file=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["file"])' "$folder/mutant.json")
  for name in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["runs"]))' "$folder/mutant.json"); do
    read -r run arguments top timescale < <(grep "^$name " "$work/runs.txt")
    sed "s#^$work/frame/rtl/$file\$#$folder/$file#" "$arguments" > "$folder/$name.f"
    if ! grep -qx "$folder/$file" "$folder/$name.f"; then
      echo "ERROR $file is not a source of run $name" > "$folder/result"
      return
    fi
    simulate "$name" "$folder/$name.f" "$top" "$timescale" "$folder/$name.log"
    verdict=$(judge "$folder/$name.log" $?)
    if [ "$verdict" != pass ]; then
      case $verdict in
        CAUGHT*) echo "CAUGHT by $name: ${verdict#CAUGHT }" > "$folder/result" ;;
        *) echo "ERROR in $name: ${verdict#ERROR }" > "$folder/result" ;;
      esac
      return
    fi
    rm -f "$folder/$name.log"
  done
  echo "SURVIVED" > "$folder/result"
}
export -f run_mutant

# SITES AND UNMUTATED COPY
python3 -c "$helper" sites "$work" "$revision" || exit 1
python3 -c "$helper" frame "$work" || exit 1

# SANITY
# Every run must pass on the unmutated copy, which also lists the gate
# copies that each run elaborates.
mkdir -p "$work/sanity"
sanity_run() {
  local run arguments top timescale
  read -r run arguments top timescale <<< "$1"
  simulate "$run" "$arguments" "$top" "$timescale" "$work/sanity/$run.log"
  echo "$run $(judge "$work/sanity/$run.log" $?)" > "$work/sanity/$run.result"
}
export -f sanity_run
tr '\n' '\0' < "$work/runs.txt" | xargs -0 -P "$jobs" -I {} bash -c 'sanity_run "$1"' _ {}
sanity_status=0
while read -r run _; do
  result=$(cat "$work/sanity/$run.result" 2>/dev/null || echo "$run ERROR no result")
  echo "unmutated $result"
  [ "${result#"$run "}" = pass ] || sanity_status=1
done < "$work/runs.txt"
if [ $sanity_status -ne 0 ]; then
  echo "ENABLE MUTANTS FAIL the unmutated copy does not pass every run"
  exit 1
fi

# MUTANTS
python3 -c "$helper" mutants "$work" || exit 1
xargs -P "$jobs" -I {} bash -c 'run_mutant "$1"' _ {} < "$work/mutants.txt"

python3 -c "$helper" summary "$work" | tee "$work/summary.txt"
status=${PIPESTATUS[0]}
echo "$(( $(date +%s) - started )) s"
exit "$status"
