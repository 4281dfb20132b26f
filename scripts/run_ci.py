import argparse
import pathlib
import subprocess
import sys
import threading
import time

parser = argparse.ArgumentParser()
parser.add_argument("--lane", action="append", required=True, help="comma-separated make targets, run in order")
parser.add_argument("--log-dir", required=True)
args = parser.parse_args()

log_dir = pathlib.Path(args.log_dir)
log_dir.mkdir(parents=True, exist_ok=True)
results = {}
lock = threading.Lock()


def run_lane(targets):
    for target in targets:
        log = log_dir / (target + ".log")
        start = time.time()
        with open(log, "w") as handle:
            code = subprocess.call(["make", "--no-print-directory", target], stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with lock:
            results[target] = code
            print("%-4s %-22s %6.0f s  %s" % ("ok" if code == 0 else "FAIL", target, seconds, log), flush=True)
            if code != 0:
                lines = log.read_text(errors="replace").splitlines()
                for line in lines[-25:]:
                    print("     | " + line)


# lanes in parallel, the targets of a lane in order
lanes = [threading.Thread(target=run_lane, args=(lane.split(","),)) for lane in args.lane]
for lane in lanes:
    lane.start()
for lane in lanes:
    lane.join()

passed = sum(1 for code in results.values() if code == 0)
failed = len(results) - passed
print("ci: %d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not results else 0)
