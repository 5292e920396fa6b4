#!/usr/bin/env python3
# Trial folder with a congestion report left from an earlier run
import argparse
import os
import shutil
import sys

REPORTS = "orfs/reports/asap7/caqueta_dsp/base"
LOGS = "orfs/logs/asap7/caqueta_dsp/base"


def main():
    parser = argparse.ArgumentParser(description="Copy a trial's reports and date its congestion reports back.")
    parser.add_argument("build", help="trial build folder")
    parser.add_argument("out", help="copy to write")
    args = parser.parse_args()

    # Copy the reports and logs that the summary reads
    shutil.rmtree(args.out, ignore_errors=True)
    for folder in (REPORTS, LOGS):
        source = os.path.join(args.build, folder)
        if not os.path.isdir(source):
            print(f"stale_report: no {source}")
            return 1
        shutil.copytree(source, os.path.join(args.out, folder))

    # Date every congestion report an hour before the placement log
    placement = os.path.getmtime(os.path.join(args.out, LOGS, "3_3_place_gp.log"))
    reports = [name for name in os.listdir(os.path.join(args.out, REPORTS)) if name.startswith("congestion")]
    for name in reports:
        os.utime(os.path.join(args.out, REPORTS, name), (placement - 3600, placement - 3600))
    print(f"stale_report: {len(reports)} congestion reports in {args.out} dated before its placement")
    return 0 if reports else 1


if __name__ == "__main__":
    sys.exit(main())
