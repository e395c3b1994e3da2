#!/usr/bin/env python3
# ============================================================================
# flop_tau.py : metastability figures of the synchronizer flop
# ============================================================================
# The MTBF pair is taken from the master latch, whose two nodes part with a
# constant slope over many decades. The clock-to-output slope still rises
# through a fit over 0.1 to 1 ns of extra delay, because Q's delay behind
# the latch keeps shrinking, and that fit gives too small a tau for
# resolution times of several nanoseconds. The script stops with a non-zero
# exit and prints no number when a run, a measurement or a fit is missing.
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import threading
import time

CELL = "sg13g2_sdfrbpq_1"
CORNERS = {
    # name: (model section of cornerMOSlv.lib, VDD, temperature in C)
    "slow": ("mos_ss", 1.08, 125.0),
    "typ": ("mos_tt", 1.20, 27.0),
}
EDGES = ("rise", "fall")

RAMP_S = 0.125e-9        # 0-100 % ramp of CLK and D: 0.1 ns from 10 to 90 %
T_CLK_S = 1.0e-9         # 50 % point of the sampling clock edge
ARM_S = 0.25e-9          # after the clock edge, a settled master may stop a run
T_AFTER_S = 2.6e-9       # simulated time after the clock edge at most
MAX_STEP_S = 1e-12
LOAD_F = 5e-15
DT_EARLY_S = -0.8e-9     # D well before the edge: nominal clock-to-Q, must capture
DT_LATE_S = 0.4e-9       # D well after the edge: must keep the old value
BRACKET_S = 1e-22        # bisection stops at this bracket width
SWEEP_TOP_S = 1e-10      # sweep of |dt - dt0| from here down...
SWEEP_FLOOR = 1000       # ...to this many bracket widths
SWEEP_PER_DECADE = 5
FIT_MIN_NS = 0.1
FIT_MAX_NS = 1.0
MIN_POINTS = 8
NOISE_MARGIN = 30        # fit only offsets this many times above a wrong-side one
NOISE_MAX_S = 1e-17      # a wrong-side offset above this fails the run
NGSPICE_TIMEOUT_S = 600
OPTIONS = "reltol=1e-6 abstol=1e-14 vntol=1e-9 method=gear"


class Failure(Exception):
    pass


def kit_root():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    for kit in (os.path.join(root, "ihp-sg13g2"), root):
        if os.path.isdir(os.path.join(kit, "libs.tech", "ngspice", "models")):
            return os.path.abspath(kit)
    raise Failure(f"no IHP SG13G2 kit under PDK_ROOT={root}")


def num(value):
    return f"{value:.17e}"


def deck(kit, corner, edge, dt, fault):
    section, vdd, temp = CORNERS[corner]
    models = f"{kit}/libs.tech/ngspice/models/cornerMOSlv.lib"
    if fault == "bad-model":
        models = f"{kit}/libs.tech/ngspice/models/no_such_corner.lib"
    cells = f"{kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    rise = edge == "rise"
    d_old, d_new = (0.0, vdd) if rise else (vdd, 0.0)
    t_d = T_CLK_S + dt + (1e-9 if fault == "late-d" else 0.0)
    t_end = T_CLK_S + T_AFTER_S
    sign = 1 if rise else -1
    half = vdd / 2
    # Slave latch and Q start at the old value; CLK is low, so the master
    # follows D from the operating point on.
    q_old = 0.0 if rise else vdd
    ic = f".ic v(x1.net5)={q_old} v(x1.net2)={vdd - q_old} v(q)={q_old}"
    q_done = f"v(q) > {0.95 * vdd}" if rise else f"v(q) < {0.05 * vdd}"
    q_dir = "RISE" if rise else "FALL"
    return f"""* {CELL} metastability: corner {corner}, D {edge}, dt = {num(dt)} s
.lib {models} {section}
.include {cells}
.temp {temp}
.option {OPTIONS}
VDD vdd 0 {vdd}
VSS vss 0 0
VRB rb 0 {vdd}
VSCE sce 0 0
VSCD scd 0 0
VCLK clk 0 PWL(0 0 {num(T_CLK_S - RAMP_S / 2)} 0 {num(T_CLK_S + RAMP_S / 2)} {vdd})
VD d 0 PWL(0 {d_old} {num(t_d - RAMP_S / 2)} {d_old} {num(t_d + RAMP_S / 2)} {d_new})
X1 q clk d rb scd sce vdd vss {CELL}
X2 q2 clk q rb scd sce vdd vss {CELL}
CL q 0 {LOAD_F}
* master latch nodes apart, positive towards the new value, and the same
* after the clock edge only (observers, no load on the cell)
Bdif dif 0 V = {sign} * (v(x1.net4) - v(x1.net6))
Barm arm 0 V = time > {num(T_CLK_S + ARM_S)} ? v(dif) : 0
{ic}
.control
set num_threads=1
stop when {q_done}
stop when v(arm) < {-0.9 * vdd}
tran {MAX_STEP_S} {num(t_end)} 0 {MAX_STEP_S}
echo FT_BEGIN
meas tran ft_q WHEN v(q)={half} {q_dir}=LAST
meas tran ft_new WHEN v(dif)={half} RISE=LAST
meas tran ft_old WHEN v(dif)={-half} FALL=LAST
let ft_end = time[length(time)-1]
let ft_dif = v(dif)[length(time)-1]
let ft_qend = v(q)[length(time)-1]
print ft_end ft_dif ft_qend
echo FT_END
.endc
.end
"""


class Runner:
    """Writes decks into OUT and runs ngspice on them, one core each."""

    def __init__(self, out, fault):
        self.out = out
        self.fault = fault
        self.kit = kit_root()
        self.env = dict(os.environ)
        self.env["PDK_ROOT"] = os.path.dirname(self.kit)
        self.env["PDK"] = os.path.basename(self.kit)
        self.env["OMP_NUM_THREADS"] = "1"
        os.makedirs(out, exist_ok=True)
        # ngspice reads .spiceinit (the kit's OSDI models) beside the deck.
        shutil.copyfile(os.path.join(self.kit, "libs.tech", "ngspice", ".spiceinit"),
                        os.path.join(out, ".spiceinit"))
        self.lock = threading.Lock()
        self.procs = set()
        self.stopped = False
        self.count = 0
        self.cpu_s = 0.0

    def stop(self):
        """Ends the ngspice runs that this script started, after a failure."""
        with self.lock:
            self.stopped = True
            for proc in self.procs:
                proc.kill()

    def run(self, corner, edge, dt, tag):
        name = f"{corner}_{edge}_{tag}"
        path = os.path.join(self.out, name + ".sp")
        with open(path, "w") as handle:
            handle.write(deck(self.kit, corner, edge, dt, self.fault))
        start = time.monotonic()
        with self.lock:
            if self.stopped:
                raise Failure("stopped after another failure")
            proc = subprocess.Popen(["ngspice", "-b", name + ".sp"], cwd=self.out, env=self.env,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            self.procs.add(proc)
        try:
            text, _ = proc.communicate(timeout=NGSPICE_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            proc.kill()
            proc.communicate()
            raise Failure(f"{path}: ngspice did not finish in {NGSPICE_TIMEOUT_S} s")
        finally:
            with self.lock:
                self.procs.discard(proc)
        with open(os.path.join(self.out, name + ".log"), "w") as handle:
            handle.write(text)
        with self.lock:
            if self.stopped:
                raise Failure("stopped after another failure")
            self.count += 1
            self.cpu_s += time.monotonic() - start
        return parse(path, proc.returncode, text, corner, edge, dt)


def parse(path, code, text, corner, edge, dt):
    log = path[:-3] + ".log"
    if code != 0:
        raise Failure(f"{log}: ngspice exit code {code}")
    for bad in ("aborted", "Timestep too small", "singular matrix", "Error on line",
                "could not find", "Could not find", "unknown subckt", "Unable to find",
                "No such file", "cannot open"):
        if bad in text:
            raise Failure(f"{log}: simulation failed ('{bad}')")
    if "FT_BEGIN" not in text or "FT_END" not in text:
        raise Failure(f"{log}: the control script did not run to its end")
    values = {}
    for key in ("ft_end", "ft_dif", "ft_qend"):
        match = re.search(rf"^{key}\s*=\s*(\S+)", text, re.M)
        if not match:
            raise Failure(f"{log}: no value printed for {key}")
        values[key] = float(match.group(1))
    for key in ("ft_q", "ft_new", "ft_old"):
        match = re.search(rf"^{key}\s*=\s*(\S+)", text, re.M)
        values[key] = float(match.group(1)) if match else None
    _, vdd, _ = CORNERS[corner]
    rise = edge == "rise"
    q_new = values["ft_qend"] > 0.9 * vdd if rise else values["ft_qend"] < 0.1 * vdd
    q_old = values["ft_qend"] < 0.1 * vdd if rise else values["ft_qend"] > 0.9 * vdd
    dif = values["ft_dif"]
    result = {"dt": dt, "path": path, "end": values["ft_end"] - T_CLK_S}
    # A run ends when Q has reached the new value or, after the clock edge,
    # the master latch has gone back to the old one; one that reaches the
    # end of the window is unresolved and counts by the master's leaning.
    if q_new and dif > vdd / 2:
        result["state"], result["new"] = "resolved", True
    elif q_old and dif < -0.9 * vdd:
        result["state"], result["new"] = "resolved", False
    else:
        result["state"], result["new"] = "unresolved", dif > 0
    result["tcq"] = values["ft_q"] - T_CLK_S if values["ft_q"] is not None and q_new else None
    tint = values["ft_new"] if result["new"] else values["ft_old"]
    result["tint"] = tint - T_CLK_S if tint is not None else None
    return result


def bisect(runner, corner, edge, say):
    early = runner.run(corner, edge, DT_EARLY_S, "early")
    if not (early["state"] == "resolved" and early["new"] and early["tcq"] is not None):
        raise Failure(f"{corner}/{edge}: D {-DT_EARLY_S * 1e9:.2f} ns before the clock edge does "
                      f"not resolve to the new value ({early['path']}), so no point would")
    late = runner.run(corner, edge, DT_LATE_S, "late")
    if not (late["state"] == "resolved" and not late["new"]):
        raise Failure(f"{corner}/{edge}: D {DT_LATE_S * 1e9:.2f} ns after the clock edge does not "
                      f"keep the old value ({late['path']})")
    near = runner.run(corner, edge, DT_EARLY_S + 0.1e-9, "early2")
    if near["tcq"] is None or abs(near["tcq"] - early["tcq"]) > 2e-12:
        raise Failure(f"{corner}/{edge}: clock-to-Q not flat 0.7 to 0.8 ns before the edge "
                      f"({early['path']}, {near['path']})")
    lo, hi = DT_EARLY_S, DT_LATE_S
    captured = []
    step = 0
    while hi - lo > BRACKET_S:
        mid = lo + (hi - lo) / 2
        if not lo < mid < hi:
            raise Failure(f"{corner}/{edge}: bracket {hi - lo:.1e} s below the time resolution")
        res = runner.run(corner, edge, mid, f"b{step:02d}")
        step += 1
        if res["new"]:
            lo = mid
            if res["tcq"] is not None:
                captured.append((mid, res["tcq"]))
        else:
            hi = mid
    dt0 = (lo + hi) / 2
    # The sweep goes down to the offset where t_cq exceeds the fit range by
    # 0.2 ns, as the bisection saw it, or to SWEEP_FLOOR bracket widths.
    floor = SWEEP_FLOOR * (hi - lo)
    deep = [dt0 - dt for dt, tcq in captured if tcq - early["tcq"] > (FIT_MAX_NS + 0.2) * 1e-9]
    d_min = max([floor] + deep)
    say(f"{corner}/{edge}: dt0 = {dt0 * 1e12:.6f} ps after {step} bisection steps "
        f"(bracket {hi - lo:.1e} s), nominal t_cq = {early['tcq'] * 1e12:.1f} ps, "
        f"sweep down to {d_min:.1e} s")
    return {"tcq_nom": early["tcq"], "dt0": dt0, "bracket": hi - lo, "d_min": d_min,
            "steps": step}


def sweep_offsets(d_min):
    offsets = []
    k = 0
    while SWEEP_TOP_S * 10 ** (-k / SWEEP_PER_DECADE) >= d_min:
        offsets.append(SWEEP_TOP_S * 10 ** (-k / SWEEP_PER_DECADE))
        k += 1
    return offsets


def fit_line(xs, ys):
    mx, my = statistics.fmean(xs), statistics.fmean(ys)
    sxx = sum((x - mx) ** 2 for x in xs)
    sxy = sum((x - mx) * (y - my) for x, y in zip(xs, ys))
    slope = sxy / sxx
    icpt = my - slope * mx
    res = [y - (icpt + slope * x) for x, y in zip(xs, ys)]
    syy = sum((y - my) ** 2 for y in ys)
    return slope, icpt, math.sqrt(statistics.fmean(r * r for r in res)), 1 - sum(r * r for r in res) / syy


def fit_q(corner, edge, tnom, pts, lo_ns, hi_ns):
    """t_cq = t0 - tau ln(d) over the points whose t_cq exceeds the nominal
    by lo_ns to hi_ns."""
    sel = [(d, res) for d, res in pts if lo_ns <= (res["tcq"] - tnom) * 1e9 <= hi_ns]
    if len(sel) < MIN_POINTS:
        raise Failure(f"{corner}/{edge}: {len(sel)} points with t_cq {lo_ns}-{hi_ns} ns over nominal, "
                      f"fewer than {MIN_POINTS}: no fit")
    slope, t0, rms, r2 = fit_line([math.log(d) for d, _ in sel], [res["tcq"] for _, res in sel])
    if not -slope > 0:
        raise Failure(f"{corner}/{edge}: fitted tau {-slope:.3e} s is not positive")
    exc = [(res["tcq"] - tnom) * 1e12 for _, res in sel]
    return {"tau": -slope, "t0": t0, "sel": sel, "n": len(sel), "exc_lo": min(exc),
            "exc_hi": max(exc), "d_lo": min(d for d, _ in sel), "d_hi": max(d for d, _ in sel),
            "rms": rms, "r2": r2}


def fit_master(corner, edge, tnom, sel, other_at):
    """Resolution of the master latch (its nodes VDD/2 apart) at the offsets
    of a Q fit, on both sides: a common slope tau, the weight r of the side
    that keeps the old value, and the window anchored on the deepest Q."""
    xs, new, old = [], [], []
    for d, res in sel:
        res_o = other_at.get(d)
        if res_o is None or res["tint"] is None or res_o["tint"] is None:
            raise Failure(f"{corner}/{edge}: no master-latch resolution time at offset {d:.2e} s "
                          f"({res['path']})")
        xs.append(math.log(d))
        new.append(res["tint"])
        old.append(res_o["tint"])
    s_new, a_new, rms_new, r2_new = fit_line(xs, new)
    s_old, a_old, rms_old, r2_old = fit_line(xs, old)
    tau = -(s_new + s_old) / 2
    if not (tau > 0 and -s_new > 0 and -s_old > 0):
        raise Failure(f"{corner}/{edge}: master-latch slopes {-s_new:.3e}, {-s_old:.3e} s not positive")
    mx = statistics.fmean(xs)
    ratio = math.exp(((statistics.fmean(old) - statistics.fmean(new))) / tau)
    d_deep, res_deep = min(sel, key=lambda p: p[0])
    t0 = res_deep["tcq"] + tau * math.log(d_deep)
    rms = math.sqrt(statistics.fmean(
        [(y - (statistics.fmean(new) - tau * (x - mx))) ** 2 for x, y in zip(xs, new)]
        + [(y - (statistics.fmean(old) - tau * (x - mx))) ** 2 for x, y in zip(xs, old)]))
    return {"tau": tau, "tau_new": -s_new, "tau_old": -s_old, "ratio": ratio, "t0": t0,
            "n": 2 * len(xs), "rms": rms, "r2": min(r2_new, r2_old)}


def window(t0, tau, tnom, ratio):
    return math.exp((t0 - tnom) / tau) * (1 + ratio)


def analyse(corner, edge, base, cap, other):
    """cap, other: lists of (d, result) at dt0 - d and dt0 + d, d falling."""
    tnom = base["tcq_nom"]
    # Offsets comparable to the simulator's own resolution may fall on the
    # wrong side of dt0; they and the points within NOISE_MARGIN of them are
    # left out, and the bisection's dt0 counts only well above them.
    wrong = [d for d, res in cap if not res["new"]] + [d for d, res in other if res["new"]]
    d_noise = max(wrong) if wrong else base["bracket"]
    if d_noise > NOISE_MAX_S:
        raise Failure(f"{corner}/{edge}: offset {d_noise:.2e} s from dt0 resolves to the wrong side: "
                      f"not monotonic")
    keep = NOISE_MARGIN * d_noise
    cap = [(d, res) for d, res in cap if d >= keep]
    other_at = {d: res for d, res in other if d >= keep}
    for d, res in cap:
        if res["state"] != "resolved" or res["tcq"] is None:
            raise Failure(f"{corner}/{edge}: no clock-to-Q at dt0 - {d:.2e} s ({res['path']})")
    for d, res in other_at.items():
        if res["state"] != "resolved":
            raise Failure(f"{corner}/{edge}: dt0 + {d:.2e} s unresolved at the end ({res['path']})")
    q_a = fit_q(corner, edge, tnom, cap, FIT_MIN_NS, FIT_MAX_NS)
    q_b = fit_q(corner, edge, tnom, cap, FIT_MAX_NS / 2, FIT_MAX_NS)
    master = fit_master(corner, edge, tnom, q_a["sel"], other_at)
    for fit in (q_a, q_b, master):
        fit["tw"] = window(fit["t0"], fit["tau"], tnom, master["ratio"])
    # Setup seen: the offset at which t_cq is 10 % over nominal.
    setup = None
    for (d1, r1), (d2, r2) in zip(cap, cap[1:]):
        if r1["tcq"] <= 1.1 * tnom < r2["tcq"]:
            f = (1.1 * tnom - r1["tcq"]) / (r2["tcq"] - r1["tcq"])
            setup = -(base["dt0"] - math.exp(math.log(d1) + f * (math.log(d2) - math.log(d1))))
    if setup is None:
        raise Failure(f"{corner}/{edge}: the sweep does not reach a t_cq 10 % over nominal")
    return {"corner": corner, "edge": edge, "tcq_nom": tnom, "dt0": base["dt0"], "setup": setup,
            "d_noise": d_noise if wrong else None, "q_a": q_a, "q_b": q_b, "master": master}


def main():
    global MAX_STEP_S, OPTIONS, SWEEP_PER_DECADE
    parser = argparse.ArgumentParser(description="tau and T_w of " + CELL + " by ngspice")
    parser.add_argument("--out", default="build/flop_tau")
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at a time (one core each)")
    parser.add_argument("--corners", default="slow,typ")
    parser.add_argument("--edges", default="rise,fall")
    parser.add_argument("--fault", choices=("late-d", "bad-model"),
                        help="planted fault that must make the script fail: D 1 ns later than "
                             "asked (never meets setup), or a model library that is not there")
    parser.add_argument("--sweep-per-decade", type=int, default=SWEEP_PER_DECADE,
                        help="sweep offsets per decade of |dt - dt0|")
    parser.add_argument("--max-step", type=float, default=MAX_STEP_S,
                        help="ngspice maximum time step in s, for a check of the step's effect")
    parser.add_argument("--reltol", type=float, default=None,
                        help="ngspice reltol (abstol and vntol follow it down), for the same check")
    args = parser.parse_args()
    MAX_STEP_S = args.max_step
    SWEEP_PER_DECADE = max(1, args.sweep_per_decade)
    if args.reltol is not None:
        OPTIONS = (f"reltol={args.reltol:g} abstol={args.reltol * 1e-8:g} "
                   f"vntol={args.reltol * 1e-3:g} method=gear")
    cases = [(c, e) for c in args.corners.split(",") for e in args.edges.split(",")]
    for corner, edge in cases:
        if corner not in CORNERS or edge not in EDGES:
            raise Failure(f"unknown corner or edge {corner}/{edge}")
    start = time.monotonic()
    out = os.path.abspath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    runner = Runner(out, args.fault)

    def say(text):
        print(f"[{time.monotonic() - start:4.0f} s] {text}", flush=True)

    jobs = max(1, args.jobs)
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
    try:
        # Bisections run side by side, one ngspice each, then the sweeps.
        futures = {case: pool.submit(bisect, runner, *case, say) for case in cases}
        bases = {case: fut.result() for case, fut in futures.items()}
        sweeps = {}
        for case in cases:
            base = bases[case]
            for d in sweep_offsets(base["d_min"]):
                sweeps[(case, "cap", d)] = pool.submit(runner.run, *case, base["dt0"] - d, f"c{d:.2e}")
                sweeps[(case, "old", d)] = pool.submit(runner.run, *case, base["dt0"] + d, f"o{d:.2e}")
        results = {key: fut.result() for key, fut in sweeps.items()}
    except BaseException:
        runner.stop()
        pool.shutdown(wait=True, cancel_futures=True)
        raise
    pool.shutdown()
    rows = []
    for case in cases:
        cap = sorted(((d, r) for (c, side, d), r in results.items() if c == case and side == "cap"),
                     key=lambda p: -p[0])
        other = [(d, r) for (c, side, d), r in results.items() if c == case and side == "old"]
        other_at = dict(other)
        with open(os.path.join(out, f"{case[0]}_{case[1]}_sweep.tsv"), "w") as handle:
            handle.write("d_s\ttcq_s\ttint_new_s\ttint_old_s\n")
            for d, res in cap:
                handle.write(f"{d:.4e}\t{res['tcq']}\t{res['tint']}\t{other_at[d]['tint']}\n")
        rows.append(analyse(*case, bases[case], cap, other))
    lines = [
        f"{CELL}: SCE = 0, RESET_B = 1, CLK and D ramps 0.1 ns (10-90 %), Q loaded by "
        f"{LOAD_F * 1e15:.0f} fF and the D pin of a second flop; max step {MAX_STEP_S * 1e12:g} ps, "
        f"{OPTIONS}",
        "dt = t50(D) - t50(CLK); dt0: the offset that never resolves; setup: -dt giving t_cq 10 % over "
        "nominal",
        "W(t) = T_w exp(-(t - tcq_nom) / tau): offsets still unresolved at t, both sides; "
        "r = other side / capture side (master latch)",
        "Q A: t_cq fit, 0.1-1.0 ns over nominal; Q B: 0.5-1.0 ns; master: the latch's nodes VDD/2 "
        "apart, both sides, at the points of A,",
        "  T_w anchored on the deepest t_cq (an upper bound while t_cq - t_master still falls)",
        "corner               D     tcq_nom  dt0      setup   | fit     tau ps  T_w ps  n   "
        "t_cq excess ps  |dt - dt0| s        rms ps  R^2",
    ]
    for row in rows:
        section, vdd, temp = CORNERS[row["corner"]]
        head = (f"{row['corner']:4} {section} {vdd:.2f}V {temp:3.0f}C  {row['edge']:4}  "
                f"{row['tcq_nom'] * 1e12:6.1f}  {row['dt0'] * 1e12:7.2f}  {row['setup'] * 1e12:7.2f} |")
        blank = " " * (len(head) - 1) + "|"
        for label, fit in (("Q A", row["q_a"]), ("Q B", row["q_b"])):
            lines.append(
                f"{head} {label:6}  {fit['tau'] * 1e12:6.2f}  {fit['tw'] * 1e12:6.2f}  {fit['n']:2d}  "
                f"{fit['exc_lo']:4.0f} to {fit['exc_hi']:4.0f}    "
                f"{fit['d_lo']:.1e} to {fit['d_hi']:.1e}  {fit['rms'] * 1e12:5.2f}  {fit['r2']:.5f}")
            head = blank
        m = row["master"]
        lines.append(
            f"{blank} master  {m['tau'] * 1e12:6.2f}  {m['tw'] * 1e12:6.2f}  {m['n']:2d}  "
            f"sides {m['tau_new'] * 1e12:.2f} / {m['tau_old'] * 1e12:.2f} ps, r = {m['ratio']:.2f}"
            f"{'':9}{m['rms'] * 1e12:5.2f}  {m['r2']:.5f}")
        if row["d_noise"] is not None:
            lines.append(f"{blank} (offsets below {NOISE_MARGIN} x {row['d_noise']:.1e} s left out: "
                         f"one resolved to the wrong side of dt0)")
    lines.append(f"{runner.count} ngspice runs, {time.monotonic() - start:.0f} s wall, "
                 f"{runner.cpu_s:.0f} s in ngspice, {jobs} at a time; decks, logs and sweeps in {out}")
    table = "\n".join(lines) + "\n"
    with open(os.path.join(out, "flop_tau.txt"), "w") as handle:
        handle.write(table)
    print(table, end="")


if __name__ == "__main__":
    try:
        main()
    except Failure as err:
        sys.exit(f"flop_tau: FAILED: {err}")
