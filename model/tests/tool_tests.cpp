// Stimulus tool tests

#include <cctype>
#include <cstdlib>
#include <fstream>

#include "check.hpp"

namespace kptest {

namespace {

std::vector<std::string> read_lines(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error(path + ": cannot open");
    std::vector<std::string> lines;
    std::string line;
    while (std::getline(input, line))
        if (!line.empty() && line[0] != '#') lines.push_back(line);
    return lines;
}

std::string lower(std::string text) {
    for (char& c : text) c = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
    return text;
}

// Count lines that differ, keeping the first for the report
long compare(const std::vector<std::string>& want, const std::vector<std::string>& got, std::string& first) {
    long bad = want.size() == got.size() ? 0 : 1;
    if (bad) first = std::to_string(want.size()) + " lines wanted, " + std::to_string(got.size()) + " written";
    for (std::size_t index = 0; index < want.size() && index < got.size(); ++index)
        if (want[index] != lower(got[index]) && bad++ == 0)
            first = "line " + std::to_string(index + 1) + " want " + want[index] + " got " + got[index];
    return bad;
}

}  // namespace

void test_tool(Harness& harness, Pair& pair) {
    std::string routes;
    for (const std::string& file : pair.files) routes += " --routes " + harness.options().cases + "/" + file;

    for (const char* keys : {"ci_mixed.keys", "ci_bank.keys", "ci_tail.keys"}) {
        std::string name = std::string("tool.") + keys;
        std::string out = harness.options().scratch + "/" + keys;
        std::string command = "rm -rf " + out + " && mkdir -p " + out + " && " + harness.options().kpmodel + " stim" +
                              routes + " --keys " + harness.options().cases + "/" + keys + " --out " + out;
        harness.progress("%s", command.c_str());
        int status = std::system(command.c_str());
        if (status != 0) {
            harness.check(name, false, "kpmodel stim exited with status " + std::to_string(status));
            continue;
        }

        // pack the requests and answers from the plain search
        std::vector<std::string> requests;
        std::vector<std::string> answers;
        std::vector<kpref::Address> addresses = kpref::read_keys(harness.options().cases + "/" + keys);
        for (std::size_t index = 0; index < addresses.size(); ++index) {
            uint16_t tag = static_cast<uint16_t>(index % 4096);
            for (const std::string& word : request_hex(tag, addresses[index])) requests.push_back(word);
            if (harness.planted("tool") && index == 5) requests.back()[19] ^= 1;
            kingpost::Result want = expected(pair.reference.lookup(addresses[index]));
            if (harness.planted("tool") && index == 3) want.next_hop ^= 1;
            answers.push_back(result_hex(tag, want));
        }

        std::string first_request;
        std::string first_answer;
        long bad_requests = compare(requests, read_lines(out + "/req.hex"), first_request);
        long bad_answers = compare(answers, read_lines(out + "/expect.hex"), first_answer);
        harness.check(name + ".requests", bad_requests == 0,
                      std::to_string(requests.size()) + " key words, " + std::to_string(bad_requests) + " differ " +
                          first_request);
        harness.check(name + ".expect", bad_answers == 0,
                      std::to_string(answers.size()) + " answers, " + std::to_string(bad_answers) + " differ " +
                          first_answer);
    }

    // answers after an update storm
    for (const char* storm : {"ci_v4.updates", "ci_v6.updates"}) {
        std::string name = std::string("tool.") + storm;
        std::string out = harness.options().scratch + "/" + storm;
        std::string keys = harness.options().cases + "/ci_mixed.keys";
        std::string command = "rm -rf " + out + " && mkdir -p " + out + " && " + harness.options().kpmodel + " stim" +
                              routes + " --keys " + keys + " --updates " + harness.options().cases + "/" + storm +
                              " --out " + out;
        harness.progress("%s", command.c_str());
        int status = std::system(command.c_str());
        if (status != 0) {
            harness.check(name, false, "kpmodel stim exited with status " + std::to_string(status));
            continue;
        }

        kpref::Table reference = pair.reference;
        for (const kpref::Update& update : kpref::read_updates(harness.options().cases + "/" + storm)) {
            if (update.remove) reference.erase(update.route.prefix);
            else reference.insert(update.route);
        }
        std::vector<std::string> answers;
        std::vector<kpref::Address> addresses = kpref::read_keys(keys);
        for (std::size_t index = 0; index < addresses.size(); ++index) {
            kingpost::Result want = expected(reference.lookup(addresses[index]));
            if (harness.planted("tool") && index == 3) want.prefix_len ^= 1;
            answers.push_back(result_hex(static_cast<uint16_t>(index % 4096), want));
        }

        std::string first;
        long bad = compare(answers, read_lines(out + "/expect_new.hex"), first);
        long writes = static_cast<long>(read_lines(out + "/tw_update.hex").size());
        harness.check(name + ".expect_new", bad == 0 && writes > 0,
                      std::to_string(writes) + " update commands, " + std::to_string(answers.size()) + " answers, " +
                          std::to_string(bad) + " differ " + first);
    }
}

}  // namespace kptest
