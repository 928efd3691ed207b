import argparse
import io
import sys

import docutils.core
import docutils.utils


def check(path):
    stream = io.StringIO()
    settings = {"report_level": docutils.utils.Reporter.WARNING_LEVEL,
                "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
                "warning_stream": stream,
                "file_insertion_enabled": True,
                "raw_enabled": False}
    with open(path, encoding="utf-8") as source:
        text = source.read()
    try:
        docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:
        return [f"{path}: docutils stopped: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        messages = check(path)
        if messages:
            failed += 1
            print(f"docs: FAIL {path}")
            for line in messages:
                print(f"  {line}")
    print(f"docs: {len(args.files) - failed} of {len(args.files)} documents parse without a warning")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
