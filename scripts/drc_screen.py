#!/usr/bin/env python3
"""Start deck draws seed by seed; once a draw's windows are cut, stop it unless it holds a wanted window.

    python3 scripts/drc_screen.py FIRST LAST [THREADS]

Each draw runs as 'signoff run CONFIG --only drc --seed N -j 3' with its own --out, PREFIXN. CONFIG is
$DRC_CONFIG (default signoff/luverne_dof.toml, with -D from $DRC_DEFINE if set), PREFIX is $DRC_PREFIX
(default build/signoff/l9_drc_seed) and the DEF of the windows is $DRC_DEF (default
build/pnr/final/luverne_dof.def). Once its deck has written its 76 window files, scripts/drc_windows.py --cut 76
--list names them; a draw that holds a wanted window runs to the end, and any other is stopped and its folder
deleted (a deck still writing can leave the folder behind: delete it by hand). THREADS (default 15) bounds
the threads in use, counting 1.5 for a draw not yet cut and 3.2 for one that runs to the end. It stops when
no window is wanted or LAST has been started and every draw has ended, or when the file 'stop' appears.
With $SCREEN_ONLY set to 1 every draw is stopped once cut, whatever it holds, so that the cut files of many
seeds can be gathered first and the draws to run chosen from them (scripts/drc_pick.py).

The state folder is $DRC_SCREEN_DIR (default build/signoff/drc_screen): unreached.txt (or the file named by
$WANTED there) holds the wanted window names, screen.log the log, cut/seedN.txt each draw's windows and
seedN.log each draw's output. $ADOPT ("SEED:PID ...") carries over draws that an earlier run left running.
"""
import os, signal, subprocess, sys, time
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
HERE = Path(os.environ.get("DRC_SCREEN_DIR", REPO / "build/signoff/drc_screen"))
BUDGET = float(sys.argv[3]) if len(sys.argv) > 3 else 15.0
FULL, SCREEN = 3.2, 1.5
first, last = int(sys.argv[1]), int(sys.argv[2])
SCREEN_ONLY = os.environ.get("SCREEN_ONLY", "0")
if SCREEN_ONLY not in ("0", "1"):
    sys.exit(f"drc_screen: SCREEN_ONLY must be 0 or 1, not {SCREEN_ONLY!r}")
SCREEN_ONLY = SCREEN_ONLY == "1"
wanted = set(HERE.joinpath(os.environ.get("WANTED", "unreached.txt")).read_text().split())
log = open(HERE / "screen.log", "a", buffering=1)
(HERE / "cut").mkdir(exist_ok=True)
jobs = {}  # seed -> [proc, state, start]
CONFIG = os.environ.get("DRC_CONFIG", "signoff/luverne_dof.toml")
DEFINE = ["-D", os.environ["DRC_DEFINE"]] if os.environ.get("DRC_DEFINE") else []
PREFIX = os.environ.get("DRC_PREFIX", "build/signoff/l9_drc_seed")
DEF = os.environ.get("DRC_DEF", "build/pnr/final/luverne_dof.def")


class Adopted:
    """A draw started by an earlier screener, followed by its process id."""
    def __init__(self, pid):
        self.pid = pid
        self.returncode = None

    def poll(self):
        if Path(f"/proc/{self.pid}").exists() and "Z" not in Path(f"/proc/{self.pid}/stat").read_text().split()[2]:
            return None
        self.returncode = "unknown (adopted)"
        return 0


for item in os.environ.get("ADOPT", "").split():
    s_, pid = item.split(":")
    jobs[int(s_)] = [Adopted(int(pid)), "full", time.time()]

def say(text):
    log.write(time.strftime("%H:%M:%S ") + text + "\n")

def start(seed):
    out = f"{PREFIX}{seed}"
    proc = subprocess.Popen(["signoff", "run", CONFIG, *DEFINE, "--only", "drc", "--seed", str(seed),
                             "-j", "3", "--out", out], cwd=REPO, stdout=open(HERE / f"seed{seed}.log", "w"),
                            stderr=subprocess.STDOUT, start_new_session=True)
    jobs[seed] = [proc, "screen", time.time()]
    say(f"seed {seed} started")

def cut(seed):
    names = HERE / "wanted.txt"
    names.write_text(" ".join(sorted(wanted)) + "\n" if wanted else "none\n")
    result = subprocess.run(["python3", "scripts/drc_windows.py", "--def", DEF,
                             "--jobs", "1", "--cut", "76", "--list", f"{PREFIX}{seed}"],
                            cwd=REPO, capture_output=True, text=True)
    if result.returncode != 0:
        return None
    (HERE / "cut" / f"seed{seed}.txt").write_text(result.stdout)
    return set(" ".join(result.stdout.splitlines()[1:]).split())

seed = first
while True:
    if (HERE / "stop").exists() and not jobs:
        break
    for s in list(jobs):
        proc, state, began = jobs[s]
        if proc.poll() is not None:
            say(f"seed {s} ended ({state}), exit {proc.returncode}, {time.time() - began:.0f} s")
            del jobs[s]
        elif state == "screen" and (REPO / f"{PREFIX}{s}/drc").is_dir():
            windows = cut(s)
            if windows is None:
                continue
            hits = sorted(windows & wanted)
            if hits and not SCREEN_ONLY:
                wanted.difference_update(hits)
                jobs[s][1] = "full"
                say(f"seed {s} cut; holds {' '.join(hits)}; runs to the end; still wanted {len(wanted)}")
            else:
                os.killpg(proc.pid, signal.SIGTERM)
                proc.wait()
                subprocess.run(["rm", "-rf", str(REPO / f"{PREFIX}{s}")])
                held = f"holds {len(hits)} of the wanted" if SCREEN_ONLY else "holds none of the wanted"
                say(f"seed {s} cut; {held}; stopped after {time.time() - began:.0f} s")
                del jobs[s]
    load = sum(FULL if j[1] == "full" else SCREEN for j in jobs.values())
    if wanted and seed <= last and not (HERE / "stop").exists() and load + SCREEN <= BUDGET + 0.1:
        start(seed)
        seed += 1
        continue
    if not jobs and (not wanted or seed > last):
        break
    time.sleep(5)
say(f"screening ended; next seed {seed}; still wanted: {' '.join(sorted(wanted)) or 'none'}")
