"""Interface figures from the paths that scripts/handoff_figures.tcl writes, in ns.

An input's setup figure is the data delay from the port plus the register's setup time less the capture
clock's arrival at the register, and its hold figure is that arrival plus the hold time less the data delay,
both counted from the clock's edge at its source port. An output's figures are its latest and earliest
arrival after the launching clock's edge. These are the numbers that a Liberty model gives as setup, hold
and clock-to-output arcs.
"""
import json
from dataclasses import dataclass

NS = 1e9


@dataclass
class Figure:
    port: str
    kind: str
    edge: str
    clock: str
    value: float
    startpoint: str
    endpoint: str
    path_type: str


def edge_time(periods, clock, edge):
    """Time of a clock edge within the clock's period, from which the report counts that edge's arrivals."""
    return periods[clock] / 2.0 if edge == "fall" else 0.0


def figure(port, kind, edge, clock, check, periods):
    source = check["source_path"]
    if kind in ("latest", "earliest"):
        value = source[-1]["arrival"] * NS - edge_time(periods, check["source_clock"], check["source_clock_edge"])
    else:
        data = (source[-1]["arrival"] - source[0]["arrival"]) * NS
        capture = 0.0
        if check.get("target_clock_path"):
            capture = (check["target_clock_path"][-1]["arrival"] * NS
                       - edge_time(periods, check["target_clock"], check["target_clock_edge"]))
        margin = check["margin"] * NS
        value = data + margin - capture if kind == "setup" else capture + margin - data
    return Figure(port, kind, edge, clock, value, check["startpoint"], check["endpoint"], check["type"])


def read_figures(path):
    """Figures keyed by port, kind, edge and clock; a query that found no path gives no figure."""
    figures, periods = {}, {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                _, clock, period = line.split("\t")
                periods[clock] = float(period)
                continue
            port, kind, edge, clock, text = line.rstrip("\n").split("\t")
            checks = json.loads(text)["checks"]
            if checks:
                # One path, or one to each endpoint of a bound that ignores clock latency: the model's
                # figure is the largest setup, hold and latest delay and the smallest earliest delay.
                found = [figure(port, kind, edge, clock, check, periods) for check in checks]
                pick = min if kind == "earliest" else max
                figures[port, kind, edge, clock] = pick(found, key=lambda each: each.value)
    return figures
