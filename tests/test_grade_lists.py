"""The speed grade alkaid_wfq_1g2 runs alkaid_wfq's benches: its design description equals
alkaid_wfq's but for the clock, and its sign-off configuration holds the same extra benches,
mutant and function settings. A copy that drifts from alkaid_wfq's fails here, not an hour into
the grade's release run."""
import copy
import json
import pathlib
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
GRADE_PERIOD_NS = 0.833
# Sign-off sections that decide what the benches run and how they are judged
BENCH_SECTIONS = ("extra_bench", "mutants", "coverage", "sim", "fault", "allow")


def description_differences(base, grade):
    """Differences between two design descriptions, the grade's clock period aside."""
    found = []
    grade = copy.deepcopy(grade)
    clocks = grade.get("clocks", [])
    if len(clocks) != 1 or clocks[0].get("period_ns") != GRADE_PERIOD_NS \
            or clocks[0].get("target_ns") != GRADE_PERIOD_NS:
        found.append(f"grade clocks {clocks}, not one clock at {GRADE_PERIOD_NS} ns")
    else:
        base_clocks = base.get("clocks", [])
        if len(base_clocks) == 1:
            clocks[0]["period_ns"] = base_clocks[0].get("period_ns")
            clocks[0]["target_ns"] = base_clocks[0].get("target_ns")
    for key in sorted(set(base) | set(grade)):
        if base.get(key) != grade.get(key):
            found.append(f"{key}: {json.dumps(base.get(key))[:80]} against {json.dumps(grade.get(key))[:80]}")
    return found


def configuration_differences(base, grade):
    return [f"[{section}] differs" for section in BENCH_SECTIONS if base.get(section) != grade.get(section)]


def load_json(name):
    return json.loads((ROOT / name).read_text())


def load_toml(name):
    return tomllib.loads((ROOT / name).read_text())


def test_grade_description_is_alkaid_wfq_but_the_clock():
    assert description_differences(load_json("design.json"), load_json("designs/alkaid_wfq_1g2.json")) == []


def test_grade_configuration_runs_the_same_benches():
    base = load_toml("signoff/alkaid_wfq.toml")
    grade = load_toml("signoff/alkaid_wfq_1g2.toml")
    assert "extra_bench" in base and configuration_differences(base, grade) == []


def test_a_changed_run_list_is_found():
    base = load_json("design.json")
    grade = load_json("designs/alkaid_wfq_1g2.json")
    grade["bench"]["plusargs"][-1] = grade["bench"]["plusargs"][-1].replace("+seed=", "+seed=9")
    assert any(line.startswith("bench:") for line in description_differences(base, grade))
    grade = load_json("designs/alkaid_wfq_1g2.json")
    grade["bench"]["plusargs"].append("+test=random +seed=77")
    assert description_differences(base, grade)


def test_a_changed_clock_or_extra_bench_is_found():
    base = load_json("design.json")
    grade = load_json("designs/alkaid_wfq_1g2.json")
    grade["clocks"][0]["period_ns"] = 1.0
    assert description_differences(base, grade)
    base_toml = load_toml("signoff/alkaid_wfq.toml")
    grade_toml = load_toml("signoff/alkaid_wfq_1g2.toml")
    grade_toml["extra_bench"][0]["plusargs"] = grade_toml["extra_bench"][0]["plusargs"][:-1]
    assert configuration_differences(base_toml, grade_toml) == ["[extra_bench] differs"]
