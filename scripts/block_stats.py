# Threshold share, partition utilization and channels
import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Run under OpenROAD's Python, the one that has the database module
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "2", "-exit",
               str(Path(__file__).resolve()), *sys.argv[1:]]
    os.execvp(command[0], command)

SLVT_SHARE_MAX = 35.0
UTILIZATION_MAX = 58.0
CHANNEL_MAX = 12.0
PARTITIONS = 8
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}

parser = argparse.ArgumentParser(description="SLVT share, partition utilization and channel widths")
parser.add_argument("--pipe-odb", default="build/mmf_pipe/6_final.odb", help="the partition's database")
parser.add_argument("--top-odb", default="build/mmf_top/6_final.odb", help="the top's database")
parser.add_argument("--out-dir", default="build/reports", help="folder for block_stats.csv and .rst")
args = parser.parse_args()
rows = []


class Unevaluable(Exception):
    pass


def say(text):
    print(f"block_stats: {text}", flush=True)


def load(path):
    path = Path(path) if Path(path).is_absolute() else ROOT / path
    if not path.is_file():
        raise Unevaluable(f"no database {path}")
    say(f"reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unevaluable(f"{path} holds no block")
    return chip.getBlock()


def report(item, figure, target, passed, note=""):
    verdict = "PASS" if passed else "FAIL"
    rows.append((item, figure, target, verdict, note))
    say(f"{item:<34} {figure:>14}  target {target:<10} {verdict}  {note}")


def run(item, target, measure):
    """Measure one item; an item that cannot be measured fails."""
    try:
        measure()
    except (Unevaluable, ValueError, ZeroDivisionError) as error:
        report(item, "-", target, False, f"cannot be evaluated: {error}")


def threshold(master):
    """The ASAP7 threshold flavour from the master's name suffix."""
    suffix = master.getName().rsplit("_", 1)[-1]
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}.get(suffix, "other")


def logic_cells(block):
    """Placed standard cells, without taps, fillers and decaps, which carry no logic."""
    cells = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith("DECAP"):
            continue
        if not instance.isPlaced():
            raise Unevaluable(f"{instance.getName()} is not placed")
        cells.append(instance)
    return cells


databases = {}


def block_of(path):
    if path not in databases:
        databases[path] = load(path)
    return databases[path]


# SLVT share over the top and eight partitions
def slvt_share():
    pipe = block_of(args.pipe_odb)
    top = block_of(args.top_odb)
    partitions = [i for i in top.getInsts() if i.getMaster().getName() == "mmf_pipe"]
    if len(partitions) != PARTITIONS:
        raise Unevaluable(f"the top holds {len(partitions)} mmf_pipe instances, not {PARTITIONS}")
    counts = {}
    for block, copies in ((top, 1), (pipe, PARTITIONS)):
        for instance in logic_cells(block):
            flavour = threshold(instance.getMaster())
            counts[flavour] = counts.get(flavour, 0) + copies
    total = sum(counts.values())
    if total == 0:
        raise Unevaluable("no placed cells")
    share = 100.0 * counts.get("SLVT", 0) / total
    split = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    report("SLVT share of placed cells", f"{share:.1f}%", f"<= {SLVT_SHARE_MAX:.0f}%", share <= SLVT_SHARE_MAX,
           f"{total} cells (top + {PARTITIONS} x partition): {split}")


# Partition utilization
def utilization():
    pipe = block_of(args.pipe_odb)
    core = pipe.getCoreArea()
    scale = pipe.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / scale / scale
    if core_area <= 0:
        raise Unevaluable("the partition's core is empty")
    cells = logic_cells(pipe)
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells) / scale / scale
    tap_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in pipe.getInsts()
                   if i.getMaster().getType() == "CORE_WELLTAP") / scale / scale
    value = 100.0 * cell_area / core_area
    report("Partition utilization", f"{value:.1f}%", f"{UTILIZATION_MAX:.0f}%", value <= UTILIZATION_MAX,
           f"{cell_area:.0f} um2 of {len(cells)} cells over a {core_area:.0f} um2 core, "
           f"{100.0 * (cell_area + tap_area) / core_area:.1f}% with taps; fillers and decaps left out")


# Channels between partitions and to the die edge
def channels():
    top = block_of(args.top_odb)
    scale = top.getDbUnitsPerMicron()
    die = top.getDieArea()
    partitions = [i for i in top.getInsts() if i.getMaster().getName() == "mmf_pipe"]
    if len(partitions) != PARTITIONS:
        raise Unevaluable(f"the top holds {len(partitions)} mmf_pipe instances, not {PARTITIONS}")
    if any(not p.isPlaced() for p in partitions):
        raise Unevaluable("a partition is not placed")
    middle = (die.xMin() + die.xMax()) / 2
    west = sorted((p for p in partitions if (p.getBBox().xMin() + p.getBBox().xMax()) / 2 < middle),
                  key=lambda p: p.getBBox().yMin())
    east = sorted((p for p in partitions if p not in west), key=lambda p: p.getBBox().yMin())
    if len(west) != PARTITIONS // 2 or len(east) != PARTITIONS // 2:
        raise Unevaluable(f"{len(west)} partitions west and {len(east)} east, not two columns of four")
    gaps = []
    for side, column in (("west", west), ("east", east)):
        boxes = [p.getBBox() for p in column]
        gaps.append((f"{column[0].getName()} to the south edge", boxes[0].yMin() - die.yMin()))
        for lower, upper, box_low, box_high in zip(column, column[1:], boxes, boxes[1:]):
            gaps.append((f"{lower.getName()} to {upper.getName()}", box_high.yMin() - box_low.yMax()))
        gaps.append((f"{column[-1].getName()} to the north edge", die.yMax() - boxes[-1].yMax()))
        for partition, box in zip(column, boxes):
            edge = box.xMin() - die.xMin() if side == "west" else die.xMax() - box.xMax()
            gaps.append((f"{partition.getName()} to the {side} edge", edge))
    for name, gap in gaps:
        width = gap / scale
        report(f"Channel {name}", f"{width:.2f} um", f"<= {CHANNEL_MAX:.0f} um", 0 <= width <= CHANNEL_MAX,
               "overlap" if width < 0 else "")


say(f"partition {args.pipe_odb}, top {args.top_odb}")
run("SLVT share of placed cells", f"<= {SLVT_SHARE_MAX:.0f}%", slvt_share)
run("Partition utilization", f"{UTILIZATION_MAX:.0f}%", utilization)
run("Channels", f"<= {CHANNEL_MAX:.0f} um", channels)

# Write the table
out_dir = Path(args.out_dir) if Path(args.out_dir).is_absolute() else ROOT / args.out_dir
out_dir.mkdir(parents=True, exist_ok=True)
with open(out_dir / "block_stats.csv", "w") as out:
    out.write("# generated by scripts/block_stats.py\n")
    out.write(f"# partition {args.pipe_odb}, top {args.top_odb}\n")
    out.write("item,figure,target,verdict,note\n")
    for row in rows:
        out.write(",".join(f'"{field}"' if "," in field else field for field in row) + "\n")
headings = ("Item", "Figure", "Target", "Verdict", "Note")
widths = [max(len(row[column]) for row in rows + [headings]) for column in range(4)] + [len("Note")]
rule = " ".join("=" * width for width in widths)
with open(out_dir / "block_stats.rst", "w") as out:
    out.write(".. generated by scripts/block_stats.py\n\n")
    out.write(f"Partition {args.pipe_odb}, top {args.top_odb}.\n\n{rule}\n")
    out.write(" ".join(name.ljust(width) for name, width in zip(headings, widths)).rstrip())
    out.write(f"\n{rule}\n")
    for row in rows:
        out.write(" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() + "\n")
    out.write(f"{rule}\n")
failed = [row[0] for row in rows if row[3] != "PASS"]
say(f"wrote {out_dir / 'block_stats.csv'} and {out_dir / 'block_stats.rst'}")
say(f"{len(rows) - len(failed)} passed, {len(failed)} failed" + (f": {', '.join(failed)}" if failed else ""))
sys.exit(1 if failed else 0)
