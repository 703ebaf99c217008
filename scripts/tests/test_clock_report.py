# ==============================================================================
# test_clock_report.py
# Clock report judgement on small record files
# ==============================================================================
import importlib.util
import os

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "clock_report.py")
spec = importlib.util.spec_from_file_location("clock_report", SCRIPT)
clock_report = importlib.util.module_from_spec(spec)
spec.loader.exec_module(clock_report)

LIMITS = {"minimum": 0.80, "max_skew": 0.35, "max_insertion": 2.20}


def records(path, arrivals, macro_clock=1.00, ended=True, extra=()):
    lines = ["corner\tslow\tspef", "clock\tclk\t8.138"]
    lines.append(f"sink\tmem/A_CLK\tmacro\tclk\t{macro_clock}\tport:clk")
    for index, value in enumerate(arrivals):
        lines.append(f"sink\treg{index}/CLK\tregister\tclk\t{value}\tgate{index % 2}:sg13g2_slgcp_1")
    lines.append("macro\tmem\tRM_IHPSG13_1P_1024x64_c2_bm_bist")
    lines.append("wrapper\tmem\tin\treg0/CLK")
    lines.append("wrapper\tmem\tout\treg1/CLK")
    lines.extend(extra)
    if ended:
        lines.append("end")
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def judge(path):
    data = clock_report.read_records("slow", path)
    return clock_report.judge_corner("slow", data, LIMITS["minimum"], LIMITS["max_skew"], LIMITS["max_insertion"])


def test_tree_within_limits_passes(tmp_path):
    result, problems = judge(records(tmp_path / "slow.tsv", [1.90, 2.00, 2.10, 2.15]))
    assert problems == []
    figures = result["clocks"]["clk"]
    assert figures["skew"] == pytest.approx(0.25)
    assert figures["max"] == pytest.approx(2.15)
    assert result["macros"]["mem"]["lead"] == pytest.approx(0.90)


def test_skew_over_limit_fails(tmp_path):
    _, problems = judge(records(tmp_path / "slow.tsv", [1.90, 2.00, 2.10, 2.19, 1.80, 2.16]))
    assert any("register skew 0.390 ns" in problem for problem in problems)


def test_insertion_over_limit_fails(tmp_path):
    _, problems = judge(records(tmp_path / "slow.tsv", [1.95, 2.00, 2.10, 2.25]))
    assert any("insertion delay 2.250 ns" in problem for problem in problems)
    assert not any("skew" in problem for problem in problems)


def test_short_macro_lead_fails(tmp_path):
    _, problems = judge(records(tmp_path / "slow.tsv", [1.90, 2.00, 2.10, 2.15], macro_clock=1.20))
    assert any("leads its wrapper registers by 0.7000 ns" in problem for problem in problems)


def test_unclocked_register_fails(tmp_path):
    extra = ["sink\tloose/CLK\tregister\t-\tINF\t-"]
    _, problems = judge(records(tmp_path / "slow.tsv", [1.90, 2.00], extra=extra))
    assert any("unclocked" in problem for problem in problems)


def test_unreadable_line_stops_the_report(tmp_path):
    path = records(tmp_path / "slow.tsv", [1.90, 2.00], extra=["sink\tbroken"])
    with pytest.raises(clock_report.Unreadable):
        clock_report.read_records("slow", path)


def test_cut_off_records_stop_the_report(tmp_path):
    path = records(tmp_path / "slow.tsv", [1.90, 2.00], ended=False)
    with pytest.raises(clock_report.Unreadable):
        clock_report.read_records("slow", path)
