//! Merge of the per-level scan patterns of mfi_top into whole-block
//! patterns, and stuck-at fault grading of the whole block.

mod grade;
mod merge;
mod model;
mod sat;
mod selftest;
mod sim;

use std::collections::HashMap;
use std::process::exit;

pub fn fail(message: &str) -> ! {
    eprintln!("mfi_atpg: ERROR: {message}");
    exit(1)
}

pub struct Args {
    values: HashMap<String, String>,
}

impl Args {
    fn parse(items: &[String]) -> Args {
        let mut values = HashMap::new();
        let mut i = 0;
        while i < items.len() {
            let key = items[i]
                .strip_prefix("--")
                .unwrap_or_else(|| fail(&format!("unexpected argument {}", items[i])));
            let value = items
                .get(i + 1)
                .unwrap_or_else(|| fail(&format!("--{key} needs a value")));
            values.insert(key.to_string(), value.clone());
            i += 2;
        }
        Args { values }
    }

    pub fn get(&self, key: &str) -> &str {
        self.values
            .get(key)
            .map(|s| s.as_str())
            .unwrap_or_else(|| fail(&format!("--{key} is required")))
    }

    pub fn threads(&self) -> usize {
        self.values
            .get("threads")
            .map(|s| s.parse().unwrap_or_else(|_| fail("--threads takes a number")))
            .unwrap_or(4)
    }
}

fn main() {
    let all: Vec<String> = std::env::args().collect();
    let usage = "usage: mfi_atpg merge --models DIR --part PATTERNS --top PATTERNS --out FILE [--threads N]\n       mfi_atpg grade --models DIR --patterns FILE --part PATTERNS --top PATTERNS --chain-map FILE --out DIR [--threads N]\n       mfi_atpg selftest --models DIR --level NAME --faults N";
    if all.len() < 2 {
        eprintln!("{usage}");
        exit(2);
    }
    let args = Args::parse(&all[2..]);
    match all[1].as_str() {
        "merge" => merge::run(&args),
        "grade" => grade::run(&args),
        "selftest" => selftest::run(&args),
        "probe" => selftest::probe(&args),
        "proofs" => selftest::proofs(&args),
        _ => {
            eprintln!("{usage}");
            exit(2);
        }
    }
}
