import os
import shutil
import signal
import subprocess
import time


class ToolError(Exception):
    pass


# A tool that times out is stopped with its whole process group, since
# Verilator leaves its compiler jobs running otherwise.
def run_tool(command, log_path, timeout, cwd=None):
    if shutil.which(command[0]) is None:
        raise ToolError(f"{command[0]} is not on PATH")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ToolError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    seconds = time.monotonic() - start
    if returncode != 0:
        raise ToolError(f"{command[0]} exited with {returncode}, see {log_path}")
    return seconds
