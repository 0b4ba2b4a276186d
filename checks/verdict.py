import faulthandler
import os
import signal
import subprocess
import sys
import traceback

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_DIR = os.path.join(REPOSITORY, "build", "pixel_aggregator")


class CheckError(Exception):
    pass


def add_options(parser, timeout, timeout_help="seconds", work_dir=None):
    parser.add_argument("--out-dir", default=f"{BUILD_DIR}/reports/checks")
    if work_dir:
        parser.add_argument("--work-dir", default=f"{BUILD_DIR}/checks/{work_dir}")
    parser.add_argument("--timeout", type=int, default=timeout, help=timeout_help)


def makefile_value(name):
    if os.environ.get(name):
        return os.environ[name]
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", REPOSITORY,
                             "--eval", f"print-value: ; @echo $({name})", "print-value"],
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError(f"{name} is not set and the Makefile does not give it")
    return result.stdout.strip()


# An OpenROAD session of a check's own script, which writes its table
def run_openroad(script, environment, log, timeout, threads, label):
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), os.path.join(REPOSITORY, "checks", script)]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{label} session timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise RuntimeError(f"{label} session ended with code {result.returncode} (log {log})")


class Report:
    def __init__(self, name, out_dir):
        self.name = name
        self.path = os.path.join(out_dir, f"{name}.txt")
        self.lines = []
        os.makedirs(out_dir, exist_ok=True)

    def write(self, verdict):
        with open(self.path, "w") as stream:
            stream.write("\n".join([verdict] + ([""] + self.lines if self.lines else [])) + "\n")

    def conclude(self, passed, figures):
        verdict = f"{'PASS' if passed else 'FAIL'} {self.name}: {figures}"
        print(verdict)
        self.write(verdict)

    def finish(self, passed, figures):
        self.conclude(passed, figures)
        sys.exit(0 if passed else 1)

    # TIME LIMIT
    # The alarm cannot break into OpenDB, so a hard stop follows it. A crash
    # inside OpenDB ends the process at once, so the report says FAIL until
    # the check has finished.
    def guard(self, timeout):
        signal.signal(signal.SIGALRM, lambda signum, frame: self.finish(False, f"timed out after {timeout} s"))
        signal.alarm(timeout)
        faulthandler.dump_traceback_later(timeout + 30, exit=True)
        with open(self.path, "w") as stream:
            stream.write(f"FAIL {self.name}: did not finish\n")

    # Anything the check cannot read, build or run ends in a FAIL verdict
    def run(self, check):
        try:
            passed, figures = check()
        except CheckError as error:
            self.finish(False, str(error))
        except Exception as error:
            traceback.print_exc()
            self.finish(False, f"{type(error).__name__} in the check itself")
        self.conclude(passed, figures)
        print(f"report {self.path}")
        sys.exit(0 if passed else 1)
